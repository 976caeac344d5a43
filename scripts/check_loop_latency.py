#!/usr/bin/env python3
"""Candidate loop latency, slot 9 of block b to slot 4 of block b+1, from the probe's logs."""

import argparse
import re
import sys


def read_log(path, misses):
    pictures = []
    blocks = []
    finished = False
    with open(path) as log:
        for line in log:
            line = line.strip()
            if line.startswith("picture "):
                match = re.match(r"picture (\d+) first (\d+) width (\d+)$", line)
                if not match:
                    misses.append(f"{path}: cannot parse '{line}'")
                    continue
                pictures.append((int(match.group(2)), int(match.group(3))))
            elif line.startswith("block "):
                match = re.match(r"block (\d+) slots((?: -?\d+){10}) slot4 ([0-9a-fx]+) winner (-?\d+) ([0-9a-fx]+)$",
                                 line)
                if not match:
                    misses.append(f"{path}: cannot parse '{line}'")
                    continue
                blocks.append({"slots": [int(edge) for edge in match.group(2).split()],
                               "slot4": match.group(3), "winner_edge": int(match.group(4)),
                               "winner": match.group(5)})
            elif line.startswith("run "):
                match = re.match(r"run vout (\d+) of (\d+) edges (\d+)$", line)
                if not match or match.group(1) != match.group(2):
                    misses.append(f"{path}: run incomplete ({line})")
            elif line.startswith("slot_errors ") and line != "slot_errors 0":
                misses.append(f"{path}: {line}")
            elif line.startswith("blocks "):
                finished = True
    if not finished:
        misses.append(f"{path}: log ends early")
    return pictures, blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--expect", type=int, default=10, help="required latency in cycles")
    parser.add_argument("--result", help="file for the result line")
    arguments = parser.parse_args()

    misses = []
    back_to_back = {}
    spaced = {}
    dependent = 0
    for path in arguments.logs:
        try:
            pictures, blocks = read_log(path, misses)
        except OSError as error:
            misses.append(f"cannot read {path}: {error.strerror}")
            continue
        if not pictures:
            misses.append(f"{path}: no picture started")
            continue
        bounds = [first for first, _ in pictures] + [len(blocks)]
        for number, (first, width) in enumerate(pictures):
            for index in range(first, bounds[number + 1] - 1):
                block = blocks[index]
                after = blocks[index + 1]
                latency = after["slots"][4] - block["slots"][9]
                gap = after["slots"][0] - block["slots"][0]
                table = back_to_back if gap == 20 else spaced
                table[latency] = table.get(latency, 0) + 1
                if gap == 20 and latency != arguments.expect:
                    misses.append(f"{path}: picture {number} block {index - first + 1} slot 4 "
                                  f"{latency} cycles after the slot 9 before it")
                if (index + 1 - first) % width != 0:
                    dependent += 1
                    if after["slot4"] != block["winner"]:
                        misses.append(f"{path}: picture {number} block {index - first + 1} slot 4 holds "
                                      f"{after['slot4']}, not the winner {block['winner']} before it")
                    if not block["slots"][9] < block["winner_edge"] < after["slots"][4]:
                        misses.append(f"{path}: picture {number} block {index - first} winner at edge "
                                      f"{block['winner_edge']} outside its slot 9 and the next slot 4")

    def shown(table):
        return ", ".join(f"{count} at {latency}" for latency, count in sorted(table.items())) or "none"

    print(f"back-to-back pairs: {shown(back_to_back)}")
    print(f"pairs with a gap between blocks (not held to the target): {shown(spaced)}")
    print(f"pairs whose slot 4 carries the winner: {dependent}")
    if not back_to_back:
        misses.append("no back-to-back block pair measured")
    if misses:
        for miss in misses[:20]:
            print(miss)
        line = f"FAIL loop_latency {len(misses)} misses against {arguments.expect} cycles, first: {misses[0]}"
    else:
        line = (f"PASS loop_latency {arguments.expect} cycles in all {sum(back_to_back.values())} back-to-back "
                f"block pairs ({dependent} pairs carry the winner to slot 4)")
    print(line)
    if arguments.result:
        with open(arguments.result, "w") as result:
            result.write(line + "\n")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Candidate loop latency, slot 9 of block b to slot 4 of block b+1, from the probe's logs.

At 32 pixels a cycle the loop ends when slot 4's address register loads. At 16 it ends when the
slot-4 addresses computed ahead are ready in their registers, which slot 4 then takes.
"""

import argparse
import re
import sys

BLOCK_CYCLES = {32: 20, 16: 40}


def read_log(path, misses, match_pixels):
    pictures = []
    blocks = []
    finished = False
    size = None
    ahead = match_pixels == 16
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
                pattern = r"block (\d+) slots((?: -?\d+){10}) slot4 ([0-9a-fx]+) winner (-?\d+) ([0-9a-fx]+)"
                if ahead:
                    pattern += r" ready (-?\d+) ([0-9a-fx]+) address ([0-9a-fx]+) placed ([0-9a-fx]+) slot9 ([01x])"
                match = re.match(pattern + "$", line)
                if not match:
                    misses.append(f"{path}: cannot parse '{line}'")
                    continue
                block = {"slots": [int(edge) for edge in match.group(2).split()],
                         "slot4": match.group(3), "winner_edge": int(match.group(4)), "winner": match.group(5)}
                if ahead:
                    block.update(ready=int(match.group(6)), ahead=match.group(7), address=match.group(8),
                                 placed=match.group(9), from_last=match.group(10) == "1")
                blocks.append(block)
            elif line.startswith("match_pixels "):
                size = line.split()[1]
            elif line.startswith("run "):
                match = re.match(r"run vout (\d+) of (\d+) edges (\d+)$", line)
                if not match or match.group(1) != match.group(2):
                    misses.append(f"{path}: run incomplete ({line})")
            elif line.startswith("slot_errors ") and line != "slot_errors 0":
                misses.append(f"{path}: {line}")
            elif line.startswith("blocks "):
                finished = True
    if size != str(match_pixels):
        misses.append(f"{path}: probe built for {size or 'an unknown size'}, not {match_pixels} pixels")
    if not finished:
        misses.append(f"{path}: log ends early")
    return pictures, blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--expect", type=int, default=10, help="required latency in cycles")
    parser.add_argument("--match-pixels", type=int, default=32, choices=sorted(BLOCK_CYCLES),
                        help="pixels matched per cycle of the probed build")
    parser.add_argument("--result", help="file for the result line")
    arguments = parser.parse_args()
    block_cycles = BLOCK_CYCLES[arguments.match_pixels]
    ahead = arguments.match_pixels == 16

    misses = []
    back_to_back = {}
    spaced = {}
    dependent = 0
    from_last = 0
    for path in arguments.logs:
        try:
            pictures, blocks = read_log(path, misses, arguments.match_pixels)
        except OSError as error:
            misses.append(f"cannot read {path}: {error.strerror}")
            continue
        if not pictures:
            misses.append(f"{path}: no picture started")
            continue
        # Blocks of a picture whose lines could not be read are left out; their lines are misses already
        bounds = [min(first, len(blocks)) for first, _ in pictures] + [len(blocks)]
        for number, (first, width) in enumerate(pictures):
            for index in range(first, bounds[number + 1] - 1):
                block = blocks[index]
                after = blocks[index + 1]
                end = after["ready"] if ahead else after["slots"][4]
                latency = end - block["slots"][9]
                gap = after["slots"][0] - block["slots"][0]
                table = back_to_back if gap == block_cycles else spaced
                table[latency] = table.get(latency, 0) + 1
                if gap == block_cycles and latency != arguments.expect:
                    misses.append(f"{path}: picture {number} block {index - first + 1} slot 4 "
                                  f"{'ready ' if ahead else ''}{latency} cycles after the slot 9 before it")
                if ahead and not after["slots"][0] < after["ready"] <= after["slots"][4]:
                    misses.append(f"{path}: picture {number} block {index - first + 1} slot-4 addresses ready at edge "
                                  f"{after['ready']}, outside its slot 0 at {after['slots'][0]} and slot 4 at "
                                  f"{after['slots'][4]}")
                if ahead and after["address"] != after["ahead"]:
                    misses.append(f"{path}: picture {number} block {index - first + 1} slot 4 fetches at "
                                  f"{after['address']}, not at the addresses {after['ahead']} computed ahead")
                elif ahead and after["address"] != after["placed"]:
                    misses.append(f"{path}: picture {number} block {index - first + 1} slot 4 fetches at "
                                  f"{after['address']}, not at {after['placed']} where its vector lies")
                if (index + 1 - first) % width != 0:
                    dependent += 1
                    from_last += ahead and gap == block_cycles and after["from_last"]
                    if after["slot4"] != block["winner"]:
                        misses.append(f"{path}: picture {number} block {index - first + 1} slot 4 holds "
                                      f"{after['slot4']}, not the winner {block['winner']} before it")
                    if not block["slots"][9] < block["winner_edge"] < after["slots"][4]:
                        misses.append(f"{path}: picture {number} block {index - first} winner at edge "
                                      f"{block['winner_edge']} outside its slot 9 and the next slot 4")

    def shown(table):
        return ", ".join(f"{count} at {latency}" for latency, count in sorted(table.items())) or "none"

    measured = "slot-4 addresses ready" if ahead else "slot 4 issued"
    print(f"{arguments.match_pixels} pixels a cycle, {block_cycles} cycles a block; cycles from slot 9 to the next "
          f"block's {measured}")
    print(f"back-to-back pairs: {shown(back_to_back)}")
    print(f"pairs with a gap between blocks (not held to the target): {shown(spaced)}")
    print(f"pairs whose slot 4 carries the winner: {dependent}")
    if ahead:
        print(f"back-to-back pairs whose slot 4 takes slot 9's addresses (slot 9 won): {from_last}")
        if not from_last:
            misses.append("no back-to-back pair in which slot 9 won and its addresses were taken")
    if not back_to_back:
        misses.append("no back-to-back block pair measured")
    if misses:
        for miss in misses[:20]:
            print(miss)
        line = f"FAIL loop_latency {len(misses)} misses against {arguments.expect} cycles, first: {misses[0]}"
    else:
        carried = f"{dependent} pairs carry the winner to slot 4"
        if ahead:
            carried += f", {from_last} of them back to back from slot 9"
        line = (f"PASS loop_latency {arguments.expect} cycles in all {sum(back_to_back.values())} back-to-back "
                f"block pairs ({carried})")
    print(line)
    if arguments.result:
        with open(arguments.result, "w") as result:
            result.write(line + "\n")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()

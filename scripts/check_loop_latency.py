#!/usr/bin/env python3
"""Candidate loop latency, slot 9 of block b to slot 4 of block b+1, from the probe's logs.

At 32 pixels a cycle the loop ends when slot 4's address register loads. At 16 it ends when the
slot-4 addresses computed ahead are ready in their registers, which slot 4 then takes.

When block b+1 was held back, both of these wait for its issue, so the loop ends where the winner
is ready for it instead: one edge after the left-candidate register loads at 32 (the address
register's edge when slot 4 takes the winner through the bypass), and at the winner register's
load at 16 (the edge at which slot 9's compare picks the addresses computed ahead). Both offsets
are checked in every back-to-back pair.
"""

import argparse
import re
import sys

BLOCK_CYCLES = {32: 20, 16: 40}
STREAMS = ("pix_prev", "pix_next", "vin", "vout")
STALL_KINDS = {"pix_prev": "valid pause on pix_prev", "pix_next": "valid pause on pix_next",
               "vin": "valid pause on vin", "vout": "ready pause on vout"}


def read_log(path, misses, match_pixels):
    pictures = []
    blocks = []
    holds = []
    lefts = []
    pauses = {}
    finished = False
    size = None
    seed = None
    counts = None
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
            elif line.startswith("hold "):
                match = re.match(r"hold (\d+) cycles (\d+) pix_prev (\d+) pix_next (\d+) vin (\d+) vout (\d+)$", line)
                if not match or int(match.group(1)) != len(holds):
                    misses.append(f"{path}: cannot parse '{line}'")
                    continue
                holds.append({"cycles": int(match.group(2)),
                              "by": {stream: int(match.group(3 + n)) for n, stream in enumerate(STREAMS)}})
            elif line.startswith("left "):
                match = re.match(r"left (\d+) edge (-?\d+) vector ([0-9a-fx]+)$", line)
                if not match or int(match.group(1)) != len(lefts):
                    misses.append(f"{path}: cannot parse '{line}'")
                    continue
                lefts.append({"edge": int(match.group(2)), "vector": match.group(3)})
            elif line.startswith("pause_seed "):
                match = re.match(r"pause_seed (\d+)$", line)
                if not match:
                    misses.append(f"{path}: cannot parse '{line}'")
                    continue
                seed = int(match.group(1))
            elif line.startswith("pauses "):
                match = re.match(r"pauses (\S+) (\d+) cycles (\d+)$", line)
                if not match or match.group(1) not in STREAMS:
                    misses.append(f"{path}: cannot parse '{line}'")
                    continue
                pauses[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            elif line.startswith("issues "):
                match = re.match(r"issues (\d+) lefts (\d+)$", line)
                if not match:
                    misses.append(f"{path}: cannot parse '{line}'")
                    continue
                counts = (int(match.group(1)), int(match.group(2)))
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
    elif seed is None or counts is None or sorted(pauses) != sorted(STREAMS):
        misses.append(f"{path}: no pause and hold-up record")
    elif counts != (len(holds), len(lefts)) or len(holds) != len(blocks) or len(lefts) != len(blocks):
        misses.append(f"{path}: {len(blocks)} blocks, but {counts[0]} issues and {counts[1]} left-candidate loads")
    return pictures, blocks, holds, lefts, seed, pauses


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
    after_hold = {}
    held = {}
    held_by = {stream: {} for stream in STREAMS}
    held_unpaused = {}
    worst = {}
    dependent = 0
    from_last = 0
    held_from_last = 0
    for path in arguments.logs:
        try:
            pictures, blocks, holds, lefts, seed, pauses = read_log(path, misses, arguments.match_pixels)
        except OSError as error:
            misses.append(f"cannot read {path}: {error.strerror}")
            continue
        if not pictures:
            misses.append(f"{path}: no picture started")
            continue
        if seed and len(pauses) == len(STREAMS):
            print(f"{path}: pause seed {seed}; " + ", ".join(
                f"{stream} {pauses[stream][0]} pauses, {pauses[stream][1]} cycles" for stream in STREAMS))
        elif seed == 0:
            print(f"{path}: no pauses")
        # Blocks of a picture whose lines could not be read are left out; their lines are misses already
        bounds = [min(first, len(blocks)) for first, _ in pictures] + [len(blocks)]
        for number, (first, width) in enumerate(pictures):
            for index in range(first, bounds[number + 1] - 1):
                block = blocks[index]
                after = blocks[index + 1]
                place = f"{path}: picture {number} block {index - first + 1}"
                gap = after["slots"][0] - block["slots"][0]
                hold = holds[index + 1] if index + 1 < len(holds) else None
                left = lefts[index] if index < len(lefts) else None
                if hold is None or left is None:
                    misses.append(f"{place} has no hold-up or left-candidate record")
                    continue
                if hold["cycles"] != gap - block_cycles:
                    misses.append(f"{place} issued {gap - block_cycles} cycles late, but {hold['cycles']} hold-up "
                                  f"cycles were counted")
                if left["vector"] != block["winner"]:
                    misses.append(f"{place} left-candidate register holds {left['vector']}, not the winner "
                                  f"{block['winner']} of the block before it")

                # Readiness from the winner's own registers, and as the back-to-back path shows it
                from_winner = block["winner_edge"] if ahead else left["edge"] + 1
                source = "winner register" if ahead else "left-candidate register"
                end = (after["ready"] if ahead else after["slots"][4]) if gap == block_cycles else from_winner
                latency = end - block["slots"][9]
                kind = "back-to-back" if gap == block_cycles else "held"
                if kind not in worst or latency > worst[kind][0]:
                    worst[kind] = (latency, place, gap - block_cycles)

                if gap == block_cycles:
                    back_to_back[latency] = back_to_back.get(latency, 0) + 1
                    if holds[index]["cycles"] > 0 and index > first:
                        after_hold[latency] = after_hold.get(latency, 0) + 1
                    if latency != arguments.expect:
                        misses.append(f"{place} slot 4 {'ready ' if ahead else ''}{latency} cycles after the slot 9 "
                                      f"before it")
                    if end != from_winner:
                        misses.append(f"{place} slot 4 {'ready ' if ahead else ''}at edge {end}, not at edge "
                                      f"{from_winner} that the {source} gives")
                else:
                    held[latency] = held.get(latency, 0) + 1
                    kinds = [stream for stream in STREAMS if hold["by"][stream] > 0]
                    for stream in kinds:
                        held_by[stream][latency] = held_by[stream].get(latency, 0) + 1
                    if not kinds:
                        held_unpaused[latency] = held_unpaused.get(latency, 0) + 1
                    if latency != arguments.expect:
                        cause = ", ".join(f"{hold['by'][stream]} cycles by a {STALL_KINDS[stream]}"
                                          for stream in kinds) or "no pause"
                        misses.append(f"{place} held {gap - block_cycles} cycles ({cause}): slot 4 ready {latency} "
                                      f"cycles after the slot 9 before it, since the {source} loaded at edge "
                                      f"{from_winner - (0 if ahead else 1)} and slot 9 at edge {block['slots'][9]}")

                if ahead and not after["slots"][0] < after["ready"] <= after["slots"][4]:
                    misses.append(f"{place} slot-4 addresses ready at edge "
                                  f"{after['ready']}, outside its slot 0 at {after['slots'][0]} and slot 4 at "
                                  f"{after['slots'][4]}")
                if ahead and after["address"] != after["ahead"]:
                    misses.append(f"{place} slot 4 fetches at "
                                  f"{after['address']}, not at the addresses {after['ahead']} computed ahead")
                elif ahead and after["address"] != after["placed"]:
                    misses.append(f"{place} slot 4 fetches at "
                                  f"{after['address']}, not at {after['placed']} where its vector lies")
                if (index + 1 - first) % width != 0:
                    dependent += 1
                    from_last += ahead and gap == block_cycles and after["from_last"]
                    held_from_last += ahead and gap != block_cycles and after["from_last"]
                    if after["slot4"] != block["winner"]:
                        misses.append(f"{place} slot 4 holds "
                                      f"{after['slot4']}, not the winner {block['winner']} before it")
                    if not block["slots"][9] < block["winner_edge"] < after["slots"][4]:
                        misses.append(f"{path}: picture {number} block {index - first} winner at edge "
                                      f"{block['winner_edge']} outside its slot 9 and the next slot 4")

    def shown(table):
        return ", ".join(f"{count} at {latency}" for latency, count in sorted(table.items())) or "none"

    measured = "slot-4 addresses ready" if ahead else "slot 4 issued"
    source = "the winner register's load" if ahead else "one edge after the left-candidate register's load"
    print(f"{arguments.match_pixels} pixels a cycle, {block_cycles} cycles a block; cycles from slot 9 to the next "
          f"block's {measured}, or to {source} when that block was held")
    print(f"back-to-back pairs: {shown(back_to_back)}")
    print(f"back-to-back pairs whose first block was held: {shown(after_hold)}")
    print(f"held pairs: {shown(held)}")
    for stream in STREAMS:
        print(f"held pairs waiting on {stream} while a {STALL_KINDS[stream]} was on: {shown(held_by[stream])}")
    print(f"held pairs with no pause on what they waited for: {shown(held_unpaused)}")
    for kind, (latency, place, late) in sorted(worst.items()):
        print(f"worst {kind} pair: {latency} cycles, {place}" + (f", held {late} cycles" if late else ""))
    print(f"pairs whose slot 4 carries the winner: {dependent}")
    if ahead:
        print(f"back-to-back pairs whose slot 4 takes slot 9's addresses (slot 9 won): {from_last}")
        print(f"held pairs whose slot 4 takes slot 9's addresses (slot 9 won): {held_from_last}")
        if not from_last:
            misses.append("no back-to-back pair in which slot 9 won and its addresses were taken")
    if not back_to_back:
        misses.append("no back-to-back block pair measured")
    for stream in STREAMS:
        if not held_by[stream]:
            misses.append(f"no block pair held by a {STALL_KINDS[stream]} measured")
    if misses:
        for miss in misses[:20]:
            print(miss)
        line = f"FAIL loop_latency {len(misses)} misses against {arguments.expect} cycles, first: {misses[0]}"
    else:
        carried = f"{dependent} pairs carry the winner to slot 4"
        if ahead:
            carried += f", {from_last} of them back to back from slot 9"
        kinds = ", ".join(f"{stream} {sum(held_by[stream].values())}" for stream in STREAMS)
        line = (f"PASS loop_latency {arguments.expect} cycles in all {sum(back_to_back.values())} back-to-back "
                f"and {sum(held.values())} held block pairs ({carried}; held by pauses of {kinds})")
    print(line)
    if arguments.result:
        with open(arguments.result, "w") as result:
            result.write(line + "\n")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()

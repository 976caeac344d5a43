#!/usr/bin/env python3
"""Window fetch latency from every bank and part, from the probe's logs (tb/checks/latency_probe.sv)."""

import argparse
import re
import sys

FRAMES = ("prev", "next")
PARTS = {32: (2, "half"), 16: (4, "quarter")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--expect", type=int, default=4, help="required latency in cycles")
    parser.add_argument("--match-pixels", type=int, default=32, choices=sorted(PARTS),
                        help="pixels matched per cycle of the probed build")
    parser.add_argument("--result", help="file for the result line")
    arguments = parser.parse_args()
    parts, part_name = PARTS[arguments.match_pixels]

    histogram = {}
    ambiguous = {}
    misses = []
    for path in arguments.logs:
        try:
            with open(path) as log:
                lines = log.read().splitlines()
        except OSError as error:
            misses.append(f"cannot read {path}: {error.strerror}")
            continue
        finished = False
        size = None
        for line in lines:
            if line.startswith("fetch "):
                match = re.match(r"fetch (prev|next) ([0-7]) part (\d) latency (\d+) reads (\d+)$", line)
                if match:
                    key = (match.group(1), int(match.group(2)))
                    part, latency = int(match.group(3)), int(match.group(4))
                    if part >= parts:
                        misses.append(f"{path}: {part_name} {part} in '{line}'")
                        continue
                    counts = histogram.setdefault(key, {}).setdefault(part, {})
                    counts[latency] = counts.get(latency, 0) + int(match.group(5))
                    continue
                match = re.match(r"fetch (prev|next) ([0-7]) ambiguous (\d+) with_four (\d+) missing (\d+)$", line)
                if not match:
                    misses.append(f"{path}: cannot parse '{line}'")
                    continue
                key = (match.group(1), int(match.group(2)))
                count, with_expected, missing = (int(match.group(n)) for n in (3, 4, 5))
                total = ambiguous.setdefault(key, [0, 0])
                total[0] += count
                total[1] += count - with_expected
                if missing:
                    misses.append(f"{key[0]} bank {key[1]}: {missing} reads never reached the match input ({path})")
            elif line.startswith("run "):
                match = re.match(r"run vout (\d+) of (\d+) edges (\d+)$", line)
                if not match or match.group(1) != match.group(2):
                    misses.append(f"{path}: run incomplete ({line})")
            elif line.startswith("slot_errors ") and line != "slot_errors 0":
                misses.append(f"{path}: {line}")
            elif line.startswith("match_pixels "):
                size = line.split()[1]
            elif line.startswith("blocks "):
                finished = True
        if size != str(arguments.match_pixels):
            misses.append(f"{path}: probe built for {size or 'an unknown size'}, not {arguments.match_pixels} pixels")
        if not finished:
            misses.append(f"{path}: log ends early")

    # The ambiguity counters are written only for the expected latency of 4 cycles
    if arguments.expect != 4:
        ambiguous = {key: [count, count] for key, (count, _) in ambiguous.items()}

    # One miss per bank and kind, whatever the number of parts it shows in
    reads = []
    for frame in FRAMES:
        for bank in range(8):
            key = (frame, bank)
            by_part = histogram.get(key, {})
            if not by_part:
                misses.append(f"{frame} bank {bank}: no read measured")
                continue
            reads.append(sum(sum(counts.values()) for counts in by_part.values()))
            other = [f"{count} at {latency} in {part_name} {part}" for part, counts in sorted(by_part.items())
                     for latency, count in sorted(counts.items()) if latency != arguments.expect]
            if other:
                misses.append(f"{frame} bank {bank}: " + ", ".join(other) + " cycles")
            unread = [str(part) for part in range(parts) if part not in by_part]
            if unread:
                misses.append(f"{frame} bank {bank}: no read measured in {part_name} " + ", ".join(unread))
            odd = ambiguous.get(key, [0, 0])[1]
            if odd:
                misses.append(f"{frame} bank {bank}: {odd} ambiguous reads without a match at {arguments.expect}")
            print(f"{frame} bank {bank}: " + "; ".join(
                f"{part_name} {part} " + ", ".join(f"{count} reads at {latency}" for latency, count in sorted(counts.items()))
                for part, counts in sorted(by_part.items())) + f"; {ambiguous.get(key, [0, 0])[0]} ambiguous")

    if misses:
        for miss in misses:
            print(miss)
        line = f"FAIL fetch_latency {len(misses)} misses against {arguments.expect} cycles, first: {misses[0]}"
    else:
        line = (f"PASS fetch_latency {arguments.expect} cycles from all 16 banks in every {part_name} "
                f"({min(reads)} to {max(reads)} unambiguous reads per bank)")
    print(line)
    if arguments.result:
        with open(arguments.result, "w") as result:
            result.write(line + "\n")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()

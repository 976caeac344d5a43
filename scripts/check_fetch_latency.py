#!/usr/bin/env python3
"""Window fetch latency from every bank, from the probe's logs (tb/checks/latency_probe.sv)."""

import argparse
import re
import sys

FRAMES = ("prev", "next")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--expect", type=int, default=4, help="required latency in cycles")
    parser.add_argument("--result", help="file for the result line")
    arguments = parser.parse_args()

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
        for line in lines:
            if line.startswith("fetch "):
                match = re.match(r"fetch (prev|next) ([0-7]) latency (\d+) reads (\d+)$", line)
                if match:
                    key = (match.group(1), int(match.group(2)))
                    latency = int(match.group(3))
                    histogram.setdefault(key, {})
                    histogram[key][latency] = histogram[key].get(latency, 0) + int(match.group(4))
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
            elif line.startswith("blocks "):
                finished = True
        if not finished:
            misses.append(f"{path}: log ends early")

    # The ambiguity counters are written only for the expected latency of 4 cycles
    if arguments.expect != 4:
        ambiguous = {key: [count, count] for key, (count, _) in ambiguous.items()}

    reads = []
    for frame in FRAMES:
        for bank in range(8):
            key = (frame, bank)
            counts = histogram.get(key, {})
            if not counts:
                misses.append(f"{frame} bank {bank}: no read measured")
                continue
            reads.append(sum(counts.values()))
            other = {latency: count for latency, count in counts.items() if latency != arguments.expect}
            if other:
                shown = ", ".join(f"{count} at {latency}" for latency, count in sorted(other.items()))
                misses.append(f"{frame} bank {bank}: {shown} cycles")
            odd = ambiguous.get(key, [0, 0])[1]
            if odd:
                misses.append(f"{frame} bank {bank}: {odd} ambiguous reads without a match at {arguments.expect}")
            print(f"{frame} bank {bank}: " + ", ".join(f"{count} reads at {latency}"
                                                        for latency, count in sorted(counts.items()))
                  + f", {ambiguous.get(key, [0, 0])[0]} ambiguous")

    if misses:
        for miss in misses:
            print(miss)
        line = f"FAIL fetch_latency {len(misses)} misses against {arguments.expect} cycles, first: {misses[0]}"
    else:
        line = (f"PASS fetch_latency {arguments.expect} cycles from all 16 banks "
                f"({min(reads)} to {max(reads)} unambiguous reads per bank)")
    print(line)
    if arguments.result:
        with open(arguments.result, "w") as result:
            result.write(line + "\n")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()

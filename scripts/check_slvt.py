#!/usr/bin/env python3
"""Threshold-voltage mix of a netlist's standard cells against the SLVT limit."""

import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(SL|L|R)\s+\\?\S+\s*\(", re.M)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    parser.add_argument("--result", help="file for the result line")
    arguments = parser.parse_args()

    def finish(line, status):
        print(line)
        if arguments.result:
            with open(arguments.result, "w") as result:
                result.write(line + "\n")
        sys.exit(status)

    try:
        with open(arguments.netlist) as netlist:
            text = netlist.read()
    except OSError as error:
        finish(f"FAIL slvt_share cannot read {arguments.netlist}: {error.strerror}", 1)

    # Tap, filler and decap cells have no function and no threshold to choose, so they are left out
    counts = collections.Counter()
    physical = 0
    for base, flavour in CELL.findall(text):
        if base.startswith(PHYSICAL):
            physical += 1
        else:
            counts[flavour] += 1
    total = sum(counts.values())
    if total == 0:
        finish(f"FAIL slvt_share no ASAP7 standard cell found in {arguments.netlist}", 1)

    share = {flavour: 100.0 * counts[flavour] / total for flavour in ("SL", "L", "R")}
    figures = (f"SLVT {share['SL']:.1f}% ({counts['SL']}), LVT {share['L']:.1f}% ({counts['L']}), "
               f"RVT {share['R']:.1f}% ({counts['R']}) of {total} cells in {arguments.netlist} "
               f"({physical} tap, filler and decap cells left out)")
    if share["SL"] > arguments.limit:
        finish(f"FAIL slvt_share {figures}, limit {arguments.limit:g}%", 1)
    finish(f"PASS slvt_share {figures}, limit {arguments.limit:g}%", 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Routed lead offset of each SRAM, for the tree stage's SRAM_LEAD_OFFSETS.

From a layout built without offsets, a macro's offset is its routed lead less its lead at the tree
stage, read from the tree stage's tap report (sram_clock_taps.txt) and the final clock report at
the slow corner (clock_final_slow.rpt). From a layout built with offsets (--previous), each offset
moves by the gain times the routed lead's miss of the aim. A macro missing from a report, a line
that does not parse, or a count other than 20 fails (exit 1).
"""
import argparse
import re
import sys

MACROS = 20


def tree_leads(path):
    leads = {}
    with open(path) as stream:
        header = stream.readline().split()
        if header[:1] != ["macro"] or header[-1:] != ["lead"]:
            raise ValueError(f"{path}: not a tap report")
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != len(header):
                raise ValueError(f"{path}: cannot read '{line.rstrip()}'")
            leads[fields[0].replace("\\", "")] = float(fields[-1])
    return leads


def routed_leads(path):
    leads = {}
    section = False
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if fields[:5] == ["macro", "clock", "drivers", "lead", "slew"]:
                section = True
                continue
            if section:
                if not fields:
                    break
                if len(fields) != 5 or not re.match(r"^u_\S+\.u_macro$", fields[0]):
                    raise ValueError(f"{path}: cannot read '{line.rstrip()}'")
                leads[fields[0]] = float(fields[3])
    if not section:
        raise ValueError(f"{path}: no macro table")
    return leads


def previous_offsets(path):
    offsets = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 2:
                raise ValueError(f"{path}: cannot read '{line.rstrip()}'")
            offsets[fields[0]] = float(fields[1])
    return offsets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--taps", required=True, help="sram_clock_taps.txt of the tree stage")
    parser.add_argument("--routed", required=True, help="clock_final_slow.rpt of the same layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--previous", help="the offsets with which the layout was built")
    parser.add_argument("--lead", type=float, default=70.0, help="the lead aimed at routed (ps)")
    parser.add_argument("--gain", type=float, default=0.5,
                        help="share of the routed miss taken into the offset, with --previous")
    parser.add_argument("--source", default="", help="the layout's name for the file's header")
    args = parser.parse_args()
    try:
        tree = tree_leads(args.taps)
        routed = routed_leads(args.routed)
        previous = previous_offsets(args.previous) if args.previous else None
    except (OSError, ValueError) as error:
        print(f"FAIL lead_offsets {error}")
        return 1
    if set(tree) != set(routed) or len(tree) != MACROS:
        print(f"FAIL lead_offsets {len(tree)} macros at the tree stage and {len(routed)} routed, "
              f"{len(set(tree) ^ set(routed))} in one report alone; {MACROS} expected")
        return 1
    if previous is not None and set(previous) != set(tree):
        print(f"FAIL lead_offsets {len(set(previous) ^ set(tree))} macros in the previous offsets or the reports alone")
        return 1

    if previous is None:
        offsets = {macro: routed[macro] - tree[macro] for macro in tree}
        rule = "routed lead less the lead at the tree stage"
    else:
        offsets = {macro: previous[macro] + args.gain * (routed[macro] - args.lead) for macro in tree}
        rule = f"previous offset plus {args.gain} of the routed lead's miss of {args.lead:.0f} ps"
    with open(args.out, "w") as stream:
        stream.write(f"# SRAM lead offsets (ps) at SS: {rule}\n")
        stream.write(f"# Written by scripts/lead_offsets.py from {args.source or 'a routed layout'}\n")
        for macro in sorted(offsets):
            stream.write(f"{macro} {offsets[macro]:.1f}\n")
    misses = sum(abs(routed[macro] - args.lead) > 15.0 for macro in routed)
    print(f"PASS lead_offsets {MACROS} macros, offsets {min(offsets.values()):+.1f} to {max(offsets.values()):+.1f} ps; "
          f"routed leads {min(routed.values()):.1f} to {max(routed.values()):.1f} ps, {misses} beyond 15 ps of the aim")
    return 0


if __name__ == "__main__":
    sys.exit(main())

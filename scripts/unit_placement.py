#!/usr/bin/env python3
"""Where each unit's cells lie in a placed DEF: count, median, the junction column and the notch.

Exit status 1 when the DEF cannot be read or holds no placed standard cell.
"""
import argparse
import re
import statistics
import sys
from collections import defaultdict

# Junction of the west arm and the southeast arm, and the notch's corner (um)
COLUMN = (200.0, 220.0)
NOTCH = (216.0, 90.0)


def placed_cells(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise ValueError(f"{path}: no units or components")
    scale = float(units.group(1))
    cells = []
    for statement in section.group(1).split(";"):
        fields = statement.split()
        if not fields:
            continue
        if fields[0] != "-" or len(fields) < 3:
            raise ValueError(f"{path}: cannot read '{statement.strip()}'")
        name, master = fields[1].replace("\\", ""), fields[2]
        if master.startswith(("fakeram", "TAPCELL", "FILLER", "DECAP")):
            continue
        where = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if not where:
            continue
        cells.append((name, master, int(where.group(1)) / scale, int(where.group(2)) / scale))
    if not cells:
        raise ValueError(f"{path}: no placed standard cell")
    return cells


def unit_of(name):
    first = name.split(".", 1)[0]
    return first if "." in name and first.startswith("u_") else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--units", nargs="*", default=[], help="units to list; all when none")
    args = parser.parse_args()
    try:
        cells = placed_cells(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL unit_placement {error}")
        return 1

    by_unit = defaultdict(list)
    for name, _master, x, y in cells:
        by_unit[unit_of(name)].append((x, y))
    print(f"# {args.def_file}: {len(cells)} cells; column x = {COLUMN[0]:g} to {COLUMN[1]:g} um; "
          f"notch from x = {NOTCH[0]:g}, y = {NOTCH[1]:g} um")
    print(f"{'unit':<20} {'cells':>6} {'median_x':>9} {'median_y':>9} {'column':>7} {'notch':>6} {'depth':>6}")
    for unit in sorted(by_unit):
        if args.units and unit not in args.units:
            continue
        points = by_unit[unit]
        in_column = sum(COLUMN[0] <= x < COLUMN[1] for x, _ in points)
        inside = [min(x - NOTCH[0], y - NOTCH[1]) for x, y in points if x >= NOTCH[0] and y >= NOTCH[1]]
        print(f"{unit:<20} {len(points):>6} {statistics.median(x for x, _ in points):>9.1f} "
              f"{statistics.median(y for _, y in points):>9.1f} {in_column:>7} {len(inside):>6} "
              f"{max(inside, default=0.0):>6.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

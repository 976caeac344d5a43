#!/usr/bin/env python3
"""Utilization of a placed DEF: standard cells and macros over the L-shaped core."""

import argparse
import glob
import os
import re
import sys


def read_lefs(paths):
    """Size and class of every macro, and the size of every site, in microns."""
    masters = {}
    sites = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)\s*$(.*?)^\s*END\s+\2\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                continue
            width, height = float(size.group(1)), float(size.group(2))
            if kind == "SITE":
                sites.setdefault(name, (width, height))
            else:
                kind_class = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
                masters.setdefault(name, (width, height, kind_class.group(1) if kind_class else ""))
    return masters, sites


def read_def(path):
    with open(path) as def_file:
        text = def_file.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
    if not units or not die:
        raise ValueError("no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    design = {"die": tuple(int(value) / scale for value in die.groups()), "rows": [], "components": [],
              "notches": []}
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((site, int(x) / scale, int(y) / scale, int(count_x), int(count_y),
                               int(step_x) / scale, int(step_y) / scale))
    components = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not components:
        raise ValueError("no COMPONENTS section")
    for entry in components.group(2).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if match:
            design["components"].append((match.group(1), match.group(2),
                                         re.search(r"\+\s*(PLACED|FIXED|COVER)", match.group(3)) is not None))
    if len(design["components"]) != int(components.group(1)):
        raise ValueError(f"COMPONENTS holds {len(design['components'])} entries, header says {components.group(1)}")
    blockages = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END\s+BLOCKAGES", text, re.S | re.M)
    if blockages:
        for match in re.finditer(r"-\s+PLACEMENT[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 blockages.group(1)):
            design["notches"].append(tuple(int(value) / scale for value in match.groups()))
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    parser.add_argument("--notch-share", type=float, default=0.05,
                        help="smallest share of the die for a placement blockage to count as the notch")
    parser.add_argument("--range", nargs=2, type=float, required=True, metavar=("LOW", "HIGH"),
                        help="band of utilization in percent that passes")
    parser.add_argument("--result", help="file for the result line")
    arguments = parser.parse_args()

    def finish(line, status):
        print(line)
        if arguments.result:
            with open(arguments.result, "w") as result:
                result.write(line + "\n")
        sys.exit(status)

    lefs = sorted(glob.glob(os.path.join(arguments.lef_dir, "*.lef")))
    if not lefs:
        finish(f"FAIL utilization no LEF in {arguments.lef_dir}", 1)
    masters, sites = read_lefs(lefs)
    try:
        design = read_def(arguments.def_file)
    except (OSError, ValueError) as error:
        finish(f"FAIL utilization cannot read {arguments.def_file}: {error}", 1)
    if not design["rows"]:
        finish(f"FAIL utilization no ROW in {arguments.def_file}", 1)

    # Core box from the rows
    left = bottom = float("inf")
    right = top = float("-inf")
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        if site not in sites:
            finish(f"FAIL utilization site {site} is in no LEF", 1)
        width, height = sites[site]
        left, bottom = min(left, x), min(bottom, y)
        right = max(right, x + (count_x - 1) * step_x + width)
        top = max(top, y + (count_y - 1) * step_y + height)
    core_area = (right - left) * (top - bottom)

    # The notch is the large placement blockage; only its part inside the core counts
    die = design["die"]
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    notches = [box for box in design["notches"]
               if (box[2] - box[0]) * (box[3] - box[1]) >= arguments.notch_share * die_area]
    if len(notches) != 1:
        finish(f"FAIL utilization {len(notches)} notch blockages found in {arguments.def_file}, expected 1", 1)
    notch = notches[0]
    notch_width = max(0.0, min(notch[2], right) - max(notch[0], left))
    notch_height = max(0.0, min(notch[3], top) - max(notch[1], bottom))
    l_core_area = core_area - notch_width * notch_height

    # Cells and macros
    cell_area = macro_area = 0.0
    cells = macros = 0
    unknown = set()
    unplaced = 0
    for name, master, placed in design["components"]:
        if master not in masters:
            unknown.add(master)
            continue
        width, height, kind = masters[master]
        if not placed:
            unplaced += 1
        if kind == "BLOCK":
            macro_area += width * height
            macros += 1
        elif kind == "CORE":
            cell_area += width * height
            cells += 1
        else:
            unknown.add(f"{master} (class {kind})")
    if unknown:
        finish(f"FAIL utilization masters without a usable LEF: {', '.join(sorted(unknown)[:5])}", 1)
    if unplaced:
        finish(f"FAIL utilization {unplaced} components are not placed in {arguments.def_file}", 1)

    utilization = 100.0 * (cell_area + macro_area) / l_core_area
    low, high = arguments.range
    verdict = "PASS" if low <= utilization <= high else "FAIL"
    finish(f"{verdict} utilization {utilization:.1f}% (band {low:g} to {high:g}%) = (cells {cell_area:.0f} + macros {macro_area:.0f} um2) over the "
           f"L core {l_core_area:.0f} um2 (core {core_area:.0f} um2 less the notch, die box {die_area:.0f} um2, "
           f"{cells} cells, {macros} macros)", 0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Utilization of a placed DEF against its band, as defined in scripts/utilization.py."""

import argparse
import glob
import os
import re
import sys

from utilization import measure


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
                lef_class = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
                masters.setdefault(name, (width, height, " ".join(lef_class.group(1).split()) if lef_class else ""))
    return masters, sites


def read_def(path):
    with open(path) as def_file:
        text = def_file.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not units:
        raise ValueError("no UNITS")
    scale = float(units.group(1))
    design = {"rows": [], "components": []}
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
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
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

    # Rows, one for each level of a row statement
    rows = []
    heights = set()
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        if site not in sites:
            finish(f"FAIL utilization site {site} is in no LEF", 1)
        width, height = sites[site]
        heights.add(height)
        for level in range(count_y):
            rows.append((x, y + level * step_y, x + (count_x - 1) * step_x + width))
    if len(heights) != 1:
        finish(f"FAIL utilization rows of {len(heights)} heights in {arguments.def_file}", 1)

    # Placed cells and macros
    unknown = set()
    unplaced = 0
    components = []
    for name, master, placed in design["components"]:
        if master not in masters:
            unknown.add(master)
            continue
        if not placed:
            unplaced += 1
        width, height, lef_class = masters[master]
        components.append((lef_class, width, height))
    if unknown:
        finish(f"FAIL utilization masters without a usable LEF: {', '.join(sorted(unknown)[:5])}", 1)
    if unplaced:
        finish(f"FAIL utilization {unplaced} components are not placed in {arguments.def_file}", 1)
    try:
        utilization = measure(rows, heights.pop(), components)
    except ValueError as error:
        finish(f"FAIL utilization {error}", 1)

    low, high = arguments.range
    verdict = "PASS" if low <= utilization.percent <= high else "FAIL"
    finish(f"{verdict} utilization {utilization.describe()}, band {low:g} to {high:g}%", 0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()

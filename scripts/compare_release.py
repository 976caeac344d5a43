#!/usr/bin/env python3
"""Each layout's final DEF and GDS against a release's build, as the committed list of layouts says."""

import argparse
import filecmp
import os
import subprocess
import sys

STATES = ("same", "changed")
COMPARE_GDS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "compare_gds.py")


def read_list(path, layouts):
    states = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 2 or fields[1] not in STATES:
                raise ValueError(f"{path} line {number}: cannot read '{line.rstrip()}'")
            if fields[0] in states:
                raise ValueError(f"{path}: {fields[0]} is listed twice")
            states[fields[0]] = fields[1]
    missing = [layout for layout in layouts if layout not in states]
    unknown = [layout for layout in states if layout not in layouts]
    if missing or unknown:
        raise ValueError(f"{path} must name exactly {', '.join(layouts)}: "
                         f"{', '.join(missing) or 'none'} missing, {', '.join(unknown) or 'none'} unknown")
    return states


def compare_gds(release, build):
    """0 same but for time stamps, 1 different, 2 unreadable, with compare_gds.py's line."""
    result = subprocess.run([sys.executable, COMPARE_GDS, release, build], capture_output=True, text=True)
    lines = (result.stdout + result.stderr).strip().splitlines()
    status = result.returncode
    # A crash also exits 1, so only a difference reported without a traceback counts as one
    if status == 1 and result.stderr.strip():
        status = 2
    return status, lines[-1] if lines else "no output"


def compare_layout(release_build, build, layout, state):
    """Whether the layout is as listed, and its line."""
    files = {kind: (os.path.join(release_build, layout, f"final.{kind}"), os.path.join(build, layout, f"final.{kind}"))
             for kind in ("def", "gds")}
    absent = [path for pair in files.values() for path in pair if not os.path.isfile(path)]
    if absent:
        return False, f"missing {', '.join(absent)}"

    def_same = filecmp.cmp(*files["def"], shallow=False)
    gds_status, gds_line = compare_gds(*files["gds"])
    if gds_status not in (0, 1):
        return False, f"GDS cannot be compared: {gds_line}"
    gds = "GDS same but for time stamps" if gds_status == 0 else f"GDS differs ({gds_line})"
    if state == "same":
        if not def_same:
            return False, f"DEF differs, {gds}"
        if gds_status != 0:
            return False, f"DEF same, {gds}"
        return True, f"DEF byte-identical, {gds}"
    if def_same:
        return False, f"DEF byte-identical although listed as changed, {gds}"
    return True, f"DEF differs, {gds}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True, help="the committed list of layouts and their states")
    parser.add_argument("--release", required=True, help="build folder of the release")
    parser.add_argument("--build", required=True, help="build folder compared with it")
    parser.add_argument("--layouts", nargs="+", required=True, help="every layout that the list must name")
    arguments = parser.parse_args()

    try:
        states = read_list(arguments.list, arguments.layouts)
    except (OSError, ValueError) as error:
        print(f"FAIL release {error}")
        return 1

    misses = []
    for layout in arguments.layouts:
        state = states[layout]
        good, line = compare_layout(arguments.release, arguments.build, layout, state)
        print(f"{'ok  ' if good else 'MISS'} {layout:<18} listed {state:<8} {line}")
        if not good:
            misses.append(layout)

    summary = ", ".join(f"{layout} {states[layout]}" for layout in arguments.layouts)
    if misses:
        print(f"FAIL release {len(misses)} of {len(states)} layouts not as {arguments.list} says "
              f"against {arguments.release}: {', '.join(misses)}")
        return 1
    print(f"PASS release {len(states)} layouts as {arguments.list} says against {arguments.release}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

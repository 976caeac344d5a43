#!/usr/bin/env python3
"""Hold the design descriptions of the base, the 1.2 GHz grade, the derivative and B0 to design.json.

design_base.json, design_m16.json and design_b0.json may add only their defines (for the design and the bench),
and design_1200.json may change only the clock's period and target. Any other
difference, a missing file or one that does not parse fails (exit 1).
"""
import copy
import json
import sys

VARIANTS = {
    "design_base.json": {"add": [("defines",), ("bench", "defines")], "change": []},
    "design_1200.json": {"add": [], "change": [("clocks", 0, "period_ns"), ("clocks", 0, "target_ns")]},
    "design_m16.json": {"add": [("defines",), ("bench", "defines")], "change": []},
    "design_b0.json": {"add": [("defines",), ("bench", "defines")], "change": []},
}


def drop(tree, path):
    """Remove the entry at path, if there; return whether it was there."""
    for key in path[:-1]:
        try:
            tree = tree[key]
        except (KeyError, IndexError, TypeError):
            return False
    try:
        del tree[path[-1]]
    except (KeyError, IndexError, TypeError):
        return False
    return True


def main():
    try:
        with open("design.json") as stream:
            design = json.load(stream)
    except (OSError, ValueError) as error:
        print(f"design.json: {error}")
        return 1
    failed = False
    for name, allowed in VARIANTS.items():
        try:
            with open(name) as stream:
                variant = json.load(stream)
        except (OSError, ValueError) as error:
            print(f"{name}: {error}")
            failed = True
            continue
        reference = copy.deepcopy(design)
        variant = copy.deepcopy(variant)
        for path in allowed["add"]:
            if not drop(variant, path):
                print(f"{name}: no {'.'.join(map(str, path))}")
                failed = True
        for path in allowed["change"]:
            if not (drop(variant, path) and drop(reference, path)):
                print(f"{name}: no {'.'.join(map(str, path))}")
                failed = True
        if variant != reference:
            print(f"{name}: differs from design.json beyond its own entries")
            failed = True
        else:
            print(f"{name}: as design.json, but for its own entries")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Merge a routed DEF with the cells' GDS into one GDS, cells kept as instances."""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts")
    parser.add_argument("--empty", action="append", default=[], help="masters kept as their LEF view (black boxes)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, so the LEFs are
    # given here in full instead; a via from a LEF that is not read would be
    # dropped with a warning only.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file}: no cell {args.top}")

    # Masters placed in the DEF carry their LEF view. Where a cell layout has
    # the same name, the view is cleared and the layout takes its place; the
    # via cells stay as the DEF made them.
    drawn = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        drawn.update(cell.name for cell in library.each_cell())
    children = [layout.cell(index) for index in top.each_child_cell()]
    masters = set(cell.name for cell in children if cell.name in drawn)
    for name in masters:
        layout.cell(name).clear()
    for path in args.gds:
        layout.read(path)

    undrawn = sorted(cell.name for cell in children
                     if cell.name not in drawn and not cell.name.startswith("VIA")
                     and cell.name not in args.empty)
    if undrawn:
        sys.exit(f"no layout for {len(undrawn)} masters: {', '.join(undrawn[:10])}")
    empty = sorted(name for name in masters if layout.cell(name).is_empty())
    if empty:
        sys.exit(f"empty layout for {len(empty)} masters: {', '.join(empty[:10])}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    # No time stamps, so that a rebuild of the same layout gives the same bytes
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"{args.out}: {len(masters)} masters, {top.child_instances()} instances")


if __name__ == "__main__":
    main()

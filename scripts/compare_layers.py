#!/usr/bin/env python3
"""Compare two GDS files layer by layer: flat shape counts and XOR area, and the layers allowed to differ."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter


class InputError(Exception):
    pass


def read_layer_names(path):
    """(layer, datatype) to name, such as (19, 0) to "M1 drawing", from a KLayout layer properties file."""
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source") or "")
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", properties.findtext("name") or "")
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = " ".join(name.split())
    return names


def allowed_layers(items, names):
    """A test of (layer, datatype) for the --may-differ items: names such as M1 (every datatype), N or N/D."""
    by_name = {}
    for (layer, _), name in names.items():
        by_name.setdefault(name.split()[0].upper(), set()).add(layer)
    pairs, numbers = set(), set()
    for item in (part for text in items for part in text.replace(",", " ").split()):
        match = re.fullmatch(r"(\d+)(?:/(\d+))?", item)
        if match and match.group(2):
            pairs.add((int(match.group(1)), int(match.group(2))))
        elif match:
            numbers.add(int(match.group(1)))
        elif item.upper() in by_name:
            numbers |= by_name[item.upper()]
        else:
            raise InputError(f"no layer named {item} in the layer properties")
    return lambda key: key in pairs or key[0] in numbers


def read_gds(db, path, top_name):
    if not os.path.isfile(path):
        raise InputError(f"no file {path}")
    layout = db.Layout()
    layout.read(path)
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise InputError(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise InputError(f"{path} has {len(tops)} top cells, so one must be named with --top")
        top = tops[0]
    return layout, top


def hierarchy(layout, top):
    """The top cell and every cell under it, with the instances that each places, by cell name."""
    cells = {}
    for index in [top.cell_index()] + top.called_cells():
        cell = layout.cell(index)
        cells[cell.name] = (cell, [instance.cell_inst for instance in cell.each_inst()])
    return cells


def flat_counts(layout, top, cells, layers):
    """Flat shape count of each layer under the top cell, texts included, counted through the hierarchy."""
    placed = {}
    for cell, instances in cells.values():
        counts = Counter()
        for instance in instances:
            counts[instance.cell_index] += instance.size()
        placed[cell.cell_index()] = counts
    memo = {}

    def count(index, layer):
        if (index, layer) not in memo:
            memo[(index, layer)] = layout.cell(index).shapes(layer).size() + sum(
                times * count(child, layer) for child, times in placed[index].items())
        return memo[(index, layer)]

    return {key: count(top.cell_index(), index) for key, index in layers.items()}


def same_texts(db, first, second):
    texts = [sorted((shape.text.string, str(shape.text.trans)) for shape in shapes.each(db.Shapes.STexts))
             for shapes in (first, second)]
    return texts[0] == texts[1]


def tiled_xor(db, pairs, dbu, threads, tile):
    """XOR area in um2 of each pair of inputs (shape iterators or regions), tile by tile on several threads."""
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(tile, tile)
    processor.dbu = dbu
    outputs = {}
    script = []
    for number, (key, (first, second)) in enumerate(sorted(pairs.items())):
        processor.input(f"a{number}", first)
        processor.input(f"b{number}", second)
        outputs[key] = db.Region()
        processor.output(f"x{number}", outputs[key])
        script.append(f"_output(x{number}, a{number} ^ b{number})")
    if script:
        processor.queue("; ".join(script))
        processor.execute("layer XOR")
    return {key: region.area() * dbu ** 2 for key, region in outputs.items()}


def changed_layers(db, layouts, tops, cells, layers, threads, tile):
    """Layers that may differ once flattened.

    A layer on which every cell of both hierarchies has the same own shapes,
    and every cell places the same children in the same way, is the same when
    flattened, so only the other layers need the flat XOR. Cells are matched
    by name, the two top cells to each other.
    """
    others = (set(cells[0]) | set(cells[1])) - {tops[0].name, tops[1].name}
    pairs = [(tops[0].name, tops[1].name)] + [(name, name) for name in sorted(others)]
    empty = db.Layout()
    empty_shapes = empty.create_cell("EMPTY").shapes(empty.layer(0, 0))

    # The other file's instances are compared under the base's cell numbers,
    # and a cell that the base lacks gets a number beyond the base's.
    base_numbers = {name: entry[0].cell_index() for name, entry in cells[0].items()}
    numbers = {tops[1].cell_index(): tops[0].cell_index()}
    for name, (cell, _) in cells[1].items():
        if cell.cell_index() not in numbers:
            numbers[cell.cell_index()] = base_numbers.get(name, layouts[0].cells() + len(numbers))
    numbers_back = {number: index for index, number in numbers.items()}

    changed = set()
    top_regions = {}
    for name_a, name_b in pairs:
        entries = (cells[0].get(name_a), cells[1].get(name_b))

        # Own shapes, the top cell's held over for a tiled XOR
        for key, indexes in layers.items():
            shapes = [entry[0].shapes(index) if entry and index is not None else empty_shapes
                      for entry, index in zip(entries, indexes)]
            if shapes[0].size() != shapes[1].size() or not same_texts(db, *shapes):
                changed.add(key)
            elif shapes[0].size() and name_a == tops[0].name:
                top_regions[key] = (db.Region(shapes[0]), db.Region(shapes[1]))
            elif shapes[0].size() and not (db.Region(shapes[0]) ^ db.Region(shapes[1])).is_empty():
                changed.add(key)

        # Children placed in one cell and not the other bring their layers
        placed = [Counter(entries[0][1] if entries[0] else []),
                  Counter(renumber(entries[1][1], numbers) if entries[1] else [])]
        for side in (0, 1) if placed[0] != placed[1] else ():
            for instance in placed[side] - placed[1 - side]:
                child = layouts[side].cell(instance.cell_index if side == 0 else numbers_back[instance.cell_index])
                changed |= {key for key, indexes in layers.items()
                            if indexes[side] is not None and not child.bbox(indexes[side]).empty()}

    top_xor = tiled_xor(db, {key: regions for key, regions in top_regions.items() if key not in changed},
                        layouts[0].dbu, threads, tile)
    changed |= {key for key, area in top_xor.items() if area > 0}
    return changed


def renumber(instances, numbers):
    """Instances with their cells renumbered, or as they are when no number changes."""
    if all(numbers[instance.cell_index] == instance.cell_index for instance in instances):
        return instances
    renumbered = []
    for instance in instances:
        copy = instance.dup()
        copy.cell_index = numbers[instance.cell_index]
        renumbered.append(copy)
    return renumbered


def flat_texts_differing(db, layouts, tops, indexes):
    """Texts of a layer found in one file and not the other, flattened."""
    found = []
    for side in (0, 1):
        texts = Counter()
        if indexes[side] is not None:
            iterator = tops[side].begin_shapes_rec(indexes[side])
            iterator.shape_flags = db.Shapes.STexts
            while not iterator.at_end():
                text = iterator.shape().text.transformed(iterator.trans())
                texts[(text.string, text.x, text.y)] += 1
                iterator.next()
        found.append(texts)
    return sum(((found[0] - found[1]) + (found[1] - found[0])).values())


def table(headers, rows):
    """A reStructuredText simple table."""
    cells = [headers] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("other")
    parser.add_argument("--top", help="top cell of both files, else each file's single top cell")
    parser.add_argument("--may-differ", nargs="*", default=[], metavar="LAYER",
                        help="layers that may change: names such as M1 or V0 (every datatype), N, or N/D")
    parser.add_argument("--layer-properties", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                                   "platforms/asap7/KLayout/asap7.lyp"))
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--tile", type=float, default=30.0, help="tile edge of the XOR in um")
    parser.add_argument("--report", help="reStructuredText report")
    parser.add_argument("--result", help="file for the result line")
    arguments = parser.parse_args()

    def finish(line, report_text=""):
        print(line)
        if arguments.report:
            with open(arguments.report, "w") as report:
                title = f"Layers of {arguments.other} against {arguments.base}"
                report.write(f"{title}\n{'=' * len(title)}\n\n``{line}``\n\n{report_text}")
        if arguments.result:
            with open(arguments.result, "w") as result:
                result.write(line + "\n")
        sys.exit(0 if line.startswith("PASS") else 1)

    started = time.time()
    try:
        import klayout.db as db
        names = read_layer_names(arguments.layer_properties)
        may_differ = allowed_layers(arguments.may_differ, names)
        layouts, tops = zip(*(read_gds(db, path, arguments.top) for path in (arguments.base, arguments.other)))
    except ImportError:
        finish("FAIL layers the klayout module is missing: run with the Python that has it ($PYTHON_EXE)")
    except (OSError, RuntimeError, ElementTree.ParseError, InputError) as error:
        finish(f"FAIL layers cannot read the inputs: {error}")
    if abs(layouts[0].dbu - layouts[1].dbu) > 1e-12:
        finish(f"FAIL layers database units differ: {layouts[0].dbu} and {layouts[1].dbu} um")
    read_time = time.time() - started

    # Layers of either file, by layer and datatype
    layers = {}
    for side, layout in enumerate(layouts):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[side] = index
    layers = {key: tuple(indexes) for key, indexes in layers.items()}
    if not layers:
        finish("FAIL layers no layer in either file")

    # Counts and the layers that can differ, through the hierarchy
    cells = [hierarchy(layouts[side], tops[side]) for side in (0, 1)]
    counts = [flat_counts(layouts[side], tops[side], cells[side],
                          {key: indexes[side] for key, indexes in layers.items() if indexes[side] is not None})
              for side in (0, 1)]
    changed = changed_layers(db, layouts, tops, cells, layers, arguments.threads, arguments.tile)
    screen_time = time.time() - started - read_time

    # Flat XOR and texts of those layers
    empty = db.Layout()
    empty.dbu = layouts[0].dbu
    empty_top = empty.create_cell("EMPTY")
    iterators = {key: tuple(tops[side].begin_shapes_rec(layers[key][side]) if layers[key][side] is not None
                            else empty_top.begin_shapes_rec(empty.layer(0, 0)) for side in (0, 1))
                 for key in changed}
    xor = tiled_xor(db, iterators, layouts[0].dbu, arguments.threads, arguments.tile)
    texts = {key: flat_texts_differing(db, layouts, tops, layers[key]) for key in changed}
    xor_time = time.time() - started - read_time - screen_time

    # Verdict by layer
    rows, failures, allowed = [], [], []
    for key in sorted(layers):
        name = names.get(key, "")
        label = f"{key[0]}/{key[1]}" + (f" {name}" if name else "")
        count_a, count_b = counts[0].get(key, 0), counts[1].get(key, 0)
        area = xor.get(key, 0.0)
        if count_a == count_b and area == 0 and texts.get(key, 0) == 0:
            state = "same, flattened" if key in changed else "same by hierarchy"
        elif may_differ(key):
            state = "differs, allowed"
            allowed.append(name.split()[0] if name else label)
        else:
            state = "DIFFERS"
            failures.append(f"{label} (shapes {count_a} and {count_b}, XOR {area:.4f} um2"
                            + (f", {texts[key]} texts" if texts.get(key) else "") + ")")
        rows.append((f"{key[0]}/{key[1]}", name or "-", count_a, count_b, f"{area:.4f}",
                     texts.get(key, "-"), "yes" if may_differ(key) else "no", state))

    text = (f"Base ``{arguments.base}`` (top {tops[0].name}), other ``{arguments.other}`` (top {tops[1].name}). "
            "Shape counts are flat and include texts. A layer that is the same by hierarchy has the same own "
            "shapes and the same placements in every cell of both files, so it is not flattened. "
            f"Reading took {read_time:.0f} s, the hierarchy {screen_time:.0f} s, and the flat XOR of "
            f"{len(changed)} layers {xor_time:.0f} s on {arguments.threads} threads.\n\n"
            + table(["Layer", "Name", "Shapes (base)", "Shapes (other)", "XOR (um2)", "Texts differing",
                     "May differ", "State"], rows) + "\n")
    if failures:
        finish(f"FAIL layers {len(failures)} of {len(layers)} layers differ and may not: {'; '.join(failures[:4])}", text)
    finish(f"PASS layers {len(layers)} layers, {len(allowed)} differ and may"
           + (f" ({' '.join(sorted(set(allowed)))})" if allowed else ""), text)


if __name__ == "__main__":
    main()

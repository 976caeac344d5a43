#!/usr/bin/env python3
"""Hold the hand-off abstract, GDS and timing models of echidna_me to the design.

Exit status 0 only when every rule passes; 1 when a rule fails; 2 when an input cannot be read
or parsed, so a rule that cannot run never passes.
"""
import argparse
import re
import sys

# Outline from the plan's Outline section, in um
DIE = (360.0, 240.0)
NOTCH = (216.0, 90.0)       # lower left corner of the northeast notch
TOLERANCE = 0.0005

# The abstract's outline layer, and the room it keeps round each pin (um): the
# views leave one routing pitch, at most 0.08 um in this kit.
OVERLAP_LAYER = "OVERLAP"
PIN_CLEARANCE = 0.1
ACCESS_DEPTH = 0.2

# GDS layers that must stay out of the notch, by their names in the layer map
GDS_LAYERS = re.compile(r"^(M\d+|V\d+|Pad)(\.\w+)?$")

# Nominal conditions of the kit's libraries at each corner (volts, degrees C)
CORNERS = {
    "slow": (0.63, 100.0),
    "typical": (0.70, 25.0),
    "fast": (0.77, 0.0),
}
CORNER_ORDER = ["slow", "typical", "fast"]

SUPPLY_USES = {"POWER", "GROUND"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

# Ports that sit on the notch's inner edges; every other port is on an outer edge
NOTCH_PORTS = re.compile(r"vout_")


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")


# Rectangles (x0, y0, x1, y1) in um

def overlap(first, second):
    """True when two rectangles share an area, not just an edge."""
    return (min(first[2], second[2]) - max(first[0], second[0]) > TOLERANCE
            and min(first[3], second[3]) - max(first[1], second[1]) > TOLERANCE)


def inside(rect, region):
    return (rect[0] >= region[0] - TOLERANCE and rect[1] >= region[1] - TOLERANCE
            and rect[2] <= region[2] + TOLERANCE and rect[3] <= region[3] + TOLERANCE)


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def bloat(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def covered(rects, region):
    """True when the union of the rectangles covers the region."""
    x0, y0, x1, y1 = region
    clipped = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in rects]
    clipped = [rect for rect in clipped if rect[2] > rect[0] and rect[3] > rect[1]]
    xs = sorted({x0, x1, *[value for rect in clipped for value in (rect[0], rect[2])]})
    for left, right in zip(xs, xs[1:]):
        if right - left <= TOLERANCE:
            continue
        middle = (left + right) / 2
        spans = sorted((rect[1], rect[3]) for rect in clipped if rect[0] <= middle <= rect[2])
        reach = y0
        for bottom, top in spans:
            if bottom > reach + TOLERANCE:
                return False
            reach = max(reach, top)
        if reach < y1 - TOLERANCE:
            return False
    return True


def format_rect(rect):
    return " ".join(f"{value:g}" for value in rect)


# RTL ports

def read_rtl_ports(path, top):
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    header = re.search(rf"\bmodule\s+{top}\b", text)
    if not header:
        raise InputError(f"{path}: no module {top}")

    def balanced(position):
        depth = 0
        for index in range(position, len(text)):
            depth += {"(": 1, ")": -1}.get(text[index], 0)
            if depth == 0:
                return index
        raise InputError(f"{path}: unbalanced parentheses in module {top}")

    position = header.end()
    while text[position].isspace():
        position += 1
    if text[position] == "#":
        position = balanced(text.index("(", position)) + 1
    opening = text.index("(", position)
    port_list = text[opening + 1:balanced(opening)]
    ports = {}
    for declaration in port_list.split(","):
        declaration = " ".join(declaration.split())
        if not declaration:
            continue
        match = re.fullmatch(r"(input|output)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", declaration)
        if not match:
            raise InputError(f"{path}: unparsed port declaration '{declaration}'")
        direction, high, low, name = match.groups()
        width = abs(int(high) - int(low)) + 1 if high is not None else 0
        ports[name] = (direction, width)
    if not ports:
        raise InputError(f"{path}: no ports in module {top}")
    return ports


# DEF outline and layers

def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def read_layout(path):
    """The L from the DEF: bounding box, notch corner, arms, and the layers that carry wires or pins."""
    text = read_text(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    if not units or not die:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    box = (min(xs), min(ys), max(xs), max(ys))

    if len(points) == 2:
        # A rectangular die is the L's bounding box, and the notch is the
        # placement blockage at its northeast corner.
        blockages = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END\s+BLOCKAGES", text, re.S | re.M)
        corners = []
        for match in re.finditer(r"-\s+PLACEMENT\b[^;]*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 blockages.group(1) if blockages else ""):
            x0, y0, x1, y1 = (int(value) / scale for value in match.groups())
            if abs(x1 - box[2]) <= TOLERANCE and abs(y1 - box[3]) <= TOLERANCE:
                corners.append((x0, y0))
        if len(corners) != 1:
            raise InputError(f"{path}: expected one placement blockage at the die's northeast corner, "
                             f"found {len(corners)}")
        notch = corners[0]
    else:
        # A rectilinear die is the L itself: its one vertex inside the bounding
        # box is the notch corner.
        reflex = [point for point in points if box[0] < point[0] < box[2] and box[1] < point[1] < box[3]]
        if len(reflex) != 1 or (box[2], box[3]) in points:
            raise InputError(f"{path}: DIEAREA {points} is not an L with its notch at the northeast")
        notch = reflex[0]
        if abs(polygon_area(points) - (area(box) - (box[2] - notch[0]) * (box[3] - notch[1]))) > TOLERANCE:
            raise InputError(f"{path}: DIEAREA {points} is not an L with its notch at the northeast")

    layers = set()
    for section in ("SPECIALNETS", "NETS"):
        body = re.search(rf"^{section}\s+\d+\s*;(.*?)^END\s+{section}", text, re.S | re.M)
        if not body:
            raise InputError(f"{path}: no {section} section")
        layers.update(re.findall(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", body.group(1)))
    pins = re.search(r"^PINS\s+\d+\s*;(.*?)^END\s+PINS", text, re.S | re.M)
    if not pins:
        raise InputError(f"{path}: no PINS section")
    layers.update(re.findall(r"\+\s+LAYER\s+(\w+)", pins.group(1)))

    x0, y0, x1, y1 = box
    notch_x, notch_y = notch
    return {
        "box": box,
        "notch": (notch_x, notch_y, x1, y1),
        "arms": {"west arm": (x0, y0, notch_x, y1), "southeast arm": (notch_x, y0, x1, notch_y)},
        # Edges of the L: name, kind, axis, position along the other axis, span
        "edges": [
            ("west edge", "outer", "x", x0, (y0, y1)),
            ("south edge", "outer", "y", y0, (x0, x1)),
            ("east edge of the southeast arm", "outer", "x", x1, (y0, notch_y)),
            ("north edge of the west arm", "outer", "y", y1, (x0, notch_x)),
            ("notch west face", "inner", "x", notch_x, (notch_y, y1)),
            ("notch south face", "inner", "y", notch_y, (notch_x, x1)),
        ],
        "layers": layers,
    }


# LEF abstract

def read_lef(path, top):
    text = read_text(path)
    macro = re.search(rf"^MACRO\s+{top}\s*$(.*?)^END\s+{top}\s*$", text, re.S | re.M)
    if not macro:
        raise InputError(f"{path}: no MACRO {top}")
    lines = macro.group(1).splitlines()
    result = {"size": None, "class": None, "pins": {}, "obs": {}}
    pin = None
    in_obs = False
    layer = None
    for number, raw in enumerate(lines, start=1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        where = f"{path}: MACRO {top} line {number}"
        if pin is None and not in_obs:
            if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                result["size"] = (float(words[1]), float(words[3]))
            elif keyword == "CLASS":
                result["class"] = " ".join(words[1:])
            elif keyword in ("FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
                pass
            elif keyword == "PIN" and len(words) == 2:
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                result["pins"][words[1]] = pin
                pin_name = words[1]
                layer = None
            elif keyword == "OBS":
                in_obs = True
                layer = None
            else:
                raise InputError(f"{where}: unparsed '{line}'")
        elif pin is not None:
            if keyword == "END" and len(words) == 2 and words[1] == pin_name:
                pin = None
            elif keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and layer and len(words) == 5:
                pin["shapes"].append((layer, tuple(float(value) for value in words[1:])))
            elif keyword in ("PORT", "END", "SHAPE", "CLASS"):
                pass
            else:
                raise InputError(f"{where}: unparsed '{line}' in PIN {pin_name}")
        else:
            if keyword == "END" and len(words) == 1:
                in_obs = False
            elif keyword == "LAYER" and len(words) == 2:
                layer = words[1]
                result["obs"].setdefault(layer, [])
            elif keyword == "RECT" and layer and len(words) == 5:
                result["obs"][layer].append(tuple(float(value) for value in words[1:]))
            else:
                raise InputError(f"{where}: unparsed '{line}' in OBS")
    if result["size"] is None or not result["pins"]:
        raise InputError(f"{path}: MACRO {top} without SIZE or pins")
    return result


# GDS

def read_gds_notch(path, layer_map, top, notch):
    """Shapes of the GDS inside the notch by layer name: count, depth from the notch's edges, extent."""
    try:
        import klayout.db as kdb
    except ImportError:
        raise InputError("the klayout module is missing: run with the Python that has it ($PYTHON_EXE)")
    names = {}
    for name, number, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", read_text(layer_map)):
        if GDS_LAYERS.match(name):
            names[(int(number), int(datatype))] = name
    if not any(re.fullmatch(r"M\d+", name) for name in names.values()):
        raise InputError(f"{layer_map}: no metal layers in the layer map")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"cannot read {path}: {error}")
    cell = layout.cell(top)
    if cell is None:
        raise InputError(f"{path}: no cell {top}")
    box = kdb.Box(*(int(round(value / layout.dbu)) for value in notch))
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = names.get((info.layer, info.datatype))
        if name is None:
            continue
        shapes = kdb.Region(cell.begin_shapes_rec_touching(index, box)) & kdb.Region(box)
        shapes.merge()
        if not shapes.is_empty():
            depth = max(min(shape.bbox().right - box.left, shape.bbox().top - box.bottom) for shape in shapes.each())
            found[name] = (shapes.count(), depth * layout.dbu, shapes.bbox().to_dtype(layout.dbu))
    return found, len(names)


# Liberty

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def liberty_tokens(text, path):
    position = 0
    tokens = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            raise InputError(f"{path}: unparsed text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        comment, string, punctuation, continuation, word = match.groups()
        if comment or continuation:
            continue
        tokens.append(string if string is not None else punctuation if punctuation is not None else word)
    return tokens


def parse_liberty(path):
    """Group tree: each group is (kind, arguments, attributes, children)."""
    tokens = liberty_tokens(read_text(path), path)
    position = 0

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def fail(message):
        raise InputError(f"{path}: {message} near token {position}: {' '.join(tokens[position:position + 8])}")

    def group_body():
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if position >= len(tokens):
                fail("file ends inside a group")
            if tokens[position] == ":":
                position += 1
                values = []
                while position < len(tokens) and tokens[position] not in (";", "}"):
                    values.append(unquote(tokens[position]))
                    position += 1
                if position >= len(tokens) or not values:
                    fail(f"attribute {name} without a value")
                if tokens[position] == ";":
                    position += 1
                attributes[name] = " ".join(values)
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while position < len(tokens) and tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(unquote(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    sub_attributes, sub_children = group_body()
                    if position >= len(tokens) or tokens[position] != "}":
                        fail(f"group {name} is not closed")
                    position += 1
                    children.append((name, arguments, sub_attributes, sub_children))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    attributes.setdefault(name, arguments)
            else:
                fail(f"unparsed statement {name}")
        return attributes, children

    attributes, children = group_body()
    if position != len(tokens) or len(children) != 1 or children[0][0] != "library":
        fail("expected exactly one library group")
    return children[0]


def number(value, where):
    try:
        return float(value)
    except (TypeError, ValueError):
        raise InputError(f"{where}: '{value}' is not a number")


def read_model(path, top):
    kind, arguments, attributes, children = parse_liberty(path)
    library = {"name": arguments[0] if arguments else "", "ports": {}, "clock_to_output": [], "min_period": []}
    for key in ("nom_voltage", "nom_temperature"):
        if key not in attributes:
            raise InputError(f"{path}: library without {key}")
        library[key] = number(attributes[key], f"{path}: {key}")
    types = {}
    for child in children:
        if child[0] == "type":
            width = child[2].get("bit_width")
            types[child[1][0]] = int(number(width, f"{path}: type {child[1][0]}"))
    cells = [child for child in children if child[0] == "cell" and child[1] == [top]]
    if len(cells) != 1:
        raise InputError(f"{path}: expected one cell {top}, found {len(cells)}")

    def add_pin(pin, width):
        direction = pin[2].get("direction")
        if direction is None:
            raise InputError(f"{path}: pin {pin[1][0]} without a direction")
        for timing in (group for group in pin[3] if group[0] == "timing"):
            if timing[2].get("timing_type") == "minimum_period":
                library["min_period"].extend(
                    number(value, f"{path}: {pin[1][0]} minimum_period")
                    for table in timing[3] if "values" in table[2]
                    for entry in table[2]["values"] for value in entry.split(","))
            if timing[2].get("timing_type") in ("rising_edge", "falling_edge"):
                for table in timing[3]:
                    if table[0] in ("cell_rise", "cell_fall") and "values" in table[2]:
                        values = [number(value, f"{path}: {pin[1][0]} {table[0]}")
                                  for entry in table[2]["values"] for value in entry.split(",")]
                        library["clock_to_output"].extend(values)
        return direction

    for group in cells[0][3]:
        if group[0] == "pin":
            name = group[1][0]
            bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
            if bit:
                raise InputError(f"{path}: bus bit {name} outside a bus")
            library["ports"][name] = (add_pin(group, 0), 0)
        elif group[0] == "bus":
            name = group[1][0]
            bus_type = group[2].get("bus_type")
            if bus_type not in types:
                raise InputError(f"{path}: bus {name} of unknown type {bus_type}")
            directions = {add_pin(bit, 1) for bit in group[3] if bit[0] == "pin"}
            if group[2].get("direction"):
                directions.add(group[2]["direction"])
            bits = [bit for bit in group[3] if bit[0] == "pin"]
            if len(directions) != 1 or len(bits) != types[bus_type]:
                raise InputError(f"{path}: bus {name} has {len(bits)} bits of {types[bus_type]} "
                                 f"and directions {sorted(directions)}")
            library["ports"][name] = (directions.pop(), types[bus_type])
    return library


# Rules

def lef_ports(lef):
    ports = {}
    for name, pin in lef["pins"].items():
        if pin["use"] in SUPPLY_USES:
            continue
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (bit.group(1), int(bit.group(2))) if bit else (name, None)
        entry = ports.setdefault(base, {"directions": set(), "bits": set(), "scalar": False})
        entry["directions"].add((pin["direction"] or "").lower())
        if index is None:
            entry["scalar"] = True
        else:
            entry["bits"].add(index)
    return ports


def check_ports(rtl, lef, models, failures):
    abstract = lef_ports(lef)
    for name, (direction, width) in sorted(rtl.items()):
        entry = abstract.get(name)
        if entry is None:
            failures.append(f"LEF: port {name} missing")
        else:
            if entry["directions"] != {direction}:
                failures.append(f"LEF: port {name} is {sorted(entry['directions'])}, RTL {direction}")
            expected = set(range(width)) if width else set()
            if entry["bits"] != expected or entry["scalar"] != (width == 0):
                failures.append(f"LEF: port {name} has bits {len(entry['bits'])}"
                                f"{' and a scalar' if entry['scalar'] else ''}, RTL width {width or 1}")
        for corner, model in models.items():
            found = model["ports"].get(name)
            if found is None:
                failures.append(f"Liberty {corner}: port {name} missing")
            elif found != (direction, width):
                failures.append(f"Liberty {corner}: port {name} is {found[0]} width {found[1] or 1}, "
                                f"RTL {direction} width {width or 1}")
    for name in sorted(set(abstract) - set(rtl)):
        failures.append(f"LEF: port {name} is not in the RTL")
    for corner, model in models.items():
        for name in sorted(set(model["ports"]) - set(rtl)):
            failures.append(f"Liberty {corner}: port {name} is not in the RTL")
    for name, use in SUPPLIES.items():
        pin = lef["pins"].get(name)
        if pin is None or pin["use"] != use:
            failures.append(f"LEF: no {use.lower()} pin {name}")


def check_outline(lef, outline, failures):
    box, notch = outline["box"], outline["notch"]
    width, height = DIE
    if (abs(box[2] - box[0] - width) > TOLERANCE or abs(box[3] - box[1] - height) > TOLERANCE
            or box[:2] != (0, 0) or abs(notch[0] - NOTCH[0]) > TOLERANCE or abs(notch[1] - NOTCH[1]) > TOLERANCE):
        failures.append(f"DEF: outline {format_rect(box)} with the notch from ({notch[0]:g}, {notch[1]:g}) is not "
                        f"the plan's {width:g} x {height:g} um with the notch from ({NOTCH[0]:g}, {NOTCH[1]:g})")
    size = lef["size"]
    if abs(size[0] - (box[2] - box[0])) > TOLERANCE or abs(size[1] - (box[3] - box[1])) > TOLERANCE:
        failures.append(f"LEF: SIZE {size[0]:g} BY {size[1]:g} is not the bounding box "
                        f"{box[2] - box[0]:g} x {box[3] - box[1]:g}")
    if lef["class"] != "BLOCK":
        failures.append(f"LEF: CLASS {lef['class']}, not BLOCK")

    pieces = lef["obs"].get(OVERLAP_LAYER, [])
    if not pieces:
        failures.append(f"LEF: no {OVERLAP_LAYER} obstruction, so the outline is the bounding box")
        return
    for piece in pieces:
        if not inside(piece, box) or overlap(piece, notch):
            failures.append(f"LEF: {OVERLAP_LAYER} piece {format_rect(piece)} is not within the L")
    outline_area = sum(area(arm) for arm in outline["arms"].values())
    for name, arm in outline["arms"].items():
        if not covered(pieces, arm):
            failures.append(f"LEF: {OVERLAP_LAYER} pieces do not cover the {name} {format_rect(arm)}")
    if abs(sum(area(piece) for piece in pieces) - outline_area) > 1e-3:
        failures.append(f"LEF: {OVERLAP_LAYER} pieces cover {sum(area(piece) for piece in pieces):.3f} um2, "
                        f"the L is {outline_area:.3f} um2")


def check_obstructions(lef, outline, failures):
    box, notch = outline["box"], outline["notch"]
    for layer, rects in sorted(lef["obs"].items()):
        if layer == OVERLAP_LAYER:
            continue
        entering = [rect for rect in rects if overlap(rect, notch)]
        if entering:
            failures.append(f"LEF: {len(entering)} {layer} obstructions enter the notch, "
                            f"the first {format_rect(entering[0])}")
        outside = [rect for rect in rects if not inside(rect, box)]
        if outside:
            failures.append(f"LEF: {len(outside)} {layer} obstructions leave the die, the first {format_rect(outside[0])}")

    # Every layer with the block's wires or pins is blocked over both arms,
    # up to the clearance round the pins on it.
    pin_room = {}
    for pin in lef["pins"].values():
        for layer, rect in pin["shapes"]:
            pin_room.setdefault(layer, []).append(bloat(rect, PIN_CLEARANCE))
    for layer in sorted(outline["layers"]):
        rects = lef["obs"].get(layer, [])
        if not rects:
            failures.append(f"LEF: {layer} carries the block's wires or pins but has no obstruction")
            continue
        for name, arm in outline["arms"].items():
            if not covered(rects + pin_room.get(layer, []), arm):
                failures.append(f"LEF: {layer} is not blocked over the {name} outside the pins' clearance")


def pin_edge(rect, outline):
    """The edge of the L that a pin shape lies on, as (name, kind, axis, position), or None."""
    for name, kind, axis, position, (low, high) in outline["edges"]:
        if axis == "x":
            touches = abs(rect[0] - position) <= TOLERANCE or abs(rect[2] - position) <= TOLERANCE
            along = (rect[1], rect[3])
        else:
            touches = abs(rect[1] - position) <= TOLERANCE or abs(rect[3] - position) <= TOLERANCE
            along = (rect[0], rect[2])
        if touches and along[0] >= low - TOLERANCE and along[1] <= high + TOLERANCE:
            return name, kind, axis, position
    return None


def access_box(rect, edge):
    """The room beside a pin shape across its edge, from which the pin is reached."""
    _, _, axis, position = edge
    if axis == "x":
        toward = ACCESS_DEPTH if abs(rect[2] - position) <= TOLERANCE else -ACCESS_DEPTH
        return (min(position, position + toward), rect[1] - PIN_CLEARANCE,
                max(position, position + toward), rect[3] + PIN_CLEARANCE)
    toward = ACCESS_DEPTH if abs(rect[3] - position) <= TOLERANCE else -ACCESS_DEPTH
    return (rect[0] - PIN_CLEARANCE, min(position, position + toward),
            rect[2] + PIN_CLEARANCE, max(position, position + toward))


def check_pins(lef, outline, failures):
    box, notch = outline["box"], outline["notch"]
    edges = {}
    findings = {}

    def finding(rule, name, detail):
        findings.setdefault(rule, {}).setdefault(name, detail)

    for name, pin in sorted(lef["pins"].items()):
        if not pin["shapes"]:
            finding("have no shapes", name, "")
            continue
        for layer, rect in pin["shapes"]:
            if overlap(rect, notch):
                finding("have a shape inside the notch", name, f"{layer} {format_rect(rect)}")
            if not inside(rect, box):
                finding("have a shape outside the die", name, f"{layer} {format_rect(rect)}")
            covering = [obstruction for obstruction in lef["obs"].get(layer, []) if overlap(obstruction, rect)]
            if covering:
                finding("are covered by an obstruction on their layer", name, f"{layer} {format_rect(covering[0])}")
        if pin["use"] in SUPPLY_USES:
            continue
        wanted = "inner" if NOTCH_PORTS.match(name) else "outer"
        for layer, rect in pin["shapes"]:
            edge = pin_edge(rect, outline)
            if edge is None:
                finding("lie on no edge of the L", name, f"{layer} {format_rect(rect)}")
                continue
            edges[edge[0]] = edges.get(edge[0], 0) + 1
            if edge[1] != wanted:
                rule = ("lie on an outer edge, not on the notch's inner edges" if wanted == "inner"
                        else "lie on an inner edge of the notch, not on an outer edge")
                finding(rule, name, edge[0])
            room = access_box(rect, edge)
            blocking = [obstruction for obstruction in lef["obs"].get(layer, []) if overlap(obstruction, room)]
            if blocking:
                finding("have an obstruction beside them across their edge", name,
                        f"{layer} {format_rect(blocking[0])} across the {edge[0]}")
    for rule, names in findings.items():
        first = next(iter(names))
        detail = f" ({names[first]})" if names[first] else ""
        failures.append(f"LEF: {len(names)} pins {rule}, the first {first}{detail}")
    return edges


def check_gds(found, failures):
    for name, (count, depth, extent) in sorted(found.items()):
        failures.append(f"GDS: {count} {name} shapes inside the notch, up to {depth:.3f} um in from its edges, "
                        f"within {extent}")


def check_corners(models, failures):
    for corner, model in models.items():
        voltage, temperature = CORNERS[corner]
        if abs(model["nom_voltage"] - voltage) > 1e-3 or abs(model["nom_temperature"] - temperature) > 1e-3:
            failures.append(f"Liberty {corner}: {model['nom_voltage']} V {model['nom_temperature']} C, "
                            f"not {voltage} V {temperature} C")
        if corner not in model["name"]:
            failures.append(f"Liberty {corner}: library name {model['name']} does not name the corner")
    # A model written with several corners loaded takes the slow corner's
    # clock-to-output or minimum period at every corner.
    means = {}
    for figure, label in (("clock_to_output", "mean clock-to-output"), ("min_period", "minimum period")):
        present = [corner for corner in CORNER_ORDER if corner in models and models[corner][figure]]
        for corner in set(models) - set(present):
            failures.append(f"Liberty {corner}: no {label}")
        values = {corner: sum(models[corner][figure]) / len(models[corner][figure]) for corner in present}
        for faster, slower in zip(present[1:], present):
            if not values[faster] < values[slower]:
                failures.append(f"Liberty: {label} {values[faster]:.1f} ps at {faster} is not below "
                                f"{values[slower]:.1f} ps at {slower}")
        for corner, value in values.items():
            means.setdefault(corner, []).append(f"{value:.1f}")
    return means


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", required=True, help="top-level RTL file")
    parser.add_argument("--top", default="echidna_me")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the database the views came from")
    parser.add_argument("--lef", required=True, help="abstract LEF")
    parser.add_argument("--gds", required=True, help="hand-off GDS")
    parser.add_argument("--layer-map", required=True, help="KLayout technology file with the GDS layer map")
    parser.add_argument("--lib", action="append", required=True, metavar="CORNER=PATH", help="timing model")
    arguments = parser.parse_args()

    try:
        models = {}
        for entry in arguments.lib:
            corner, _, path = entry.partition("=")
            if corner not in CORNERS or not path or corner in models:
                raise InputError(f"--lib {entry}: expected one of {', '.join(CORNER_ORDER)}=PATH, each once")
            models[corner] = read_model(path, arguments.top)
        if set(models) != set(CORNERS):
            raise InputError(f"models for {', '.join(sorted(models))}, not for every corner of {', '.join(CORNER_ORDER)}")
        rtl = read_rtl_ports(arguments.rtl, arguments.top)
        outline = read_layout(arguments.def_file)
        lef = read_lef(arguments.lef, arguments.top)
        gds_notch, gds_layers = read_gds_notch(arguments.gds, arguments.layer_map, arguments.top, outline["notch"])
    except InputError as error:
        print(f"check_handoff: cannot run: {error}")
        return 2

    failures = []
    check_ports(rtl, lef, models, failures)
    check_outline(lef, outline, failures)
    check_obstructions(lef, outline, failures)
    edges = check_pins(lef, outline, failures)
    check_gds(gds_notch, failures)
    means = check_corners(models, failures)

    bits = sum(width or 1 for _, width in rtl.values())
    blocked = sorted(set(lef["obs"]) - {OVERLAP_LAYER})
    print(f"check_handoff: {len(rtl)} ports ({bits} bits), {len(lef['pins'])} LEF pins, "
          f"notch from ({outline['notch'][0]:g}, {outline['notch'][1]:g}), "
          f"{len(lef['obs'].get(OVERLAP_LAYER, []))} outline pieces, blocked {', '.join(blocked) or 'nothing'} "
          f"(layout uses {', '.join(sorted(outline['layers']))})")
    print("check_handoff: pin shapes by edge: "
          + ", ".join(f"{name} {count}" for name, count in sorted(edges.items())))
    print(f"check_handoff: GDS notch read on {gds_layers} layers, corners "
          + ", ".join(f"{corner} {'/'.join(means.get(corner, ['none']))} ps" for corner in models)
          + " (clock-to-output/minimum period)")
    for failure in failures:
        print(f"FAIL {failure}")
    print("check_handoff: " + ("PASS" if not failures else f"FAIL ({len(failures)})"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

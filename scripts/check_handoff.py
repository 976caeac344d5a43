#!/usr/bin/env python3
"""Hold the hand-off abstract and timing models of echidna_me to the design.

Exit status 0 only when every rule passes; 1 when a rule fails; 2 when an input cannot be read
or parsed, so a rule that cannot run never passes.
"""
import argparse
import re
import sys

# Outline from the plan's Outline section, in um
DIE = (360.0, 240.0)
NOTCH = (216.0, 90.0)       # lower left corner of the northeast notch
NOTCH_SPACING = 0.2         # the notch obstruction may start this far inside the notch
TOLERANCE = 0.0005

# Nominal conditions of the kit's libraries at each corner (volts, degrees C)
CORNERS = {
    "slow": (0.63, 100.0),
    "typical": (0.70, 25.0),
    "fast": (0.77, 0.0),
}
CORNER_ORDER = ["slow", "typical", "fast"]

SUPPLY_USES = {"POWER", "GROUND"}


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")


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


# DEF die area

def read_die(path):
    match = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;",
                      read_text(path), re.M)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", read_text(path), re.M)
    if not match or not units:
        raise InputError(f"{path}: no rectangular DIEAREA or no UNITS")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in match.groups())
    return (x0, y0, x1, y1)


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
            elif keyword == "LAYER":
                layer = words[1]
                result["obs"].setdefault(layer, [])
            elif keyword == "RECT" and layer and len(words) == 5:
                result["obs"][layer].append(tuple(float(value) for value in words[1:]))
            else:
                raise InputError(f"{where}: unparsed '{line}' in OBS")
    if result["size"] is None or not result["pins"]:
        raise InputError(f"{path}: MACRO {top} without SIZE or pins")
    return result


def covered(rects, region):
    """True when the union of the rectangles covers the region."""
    x0, y0, x1, y1 = region
    clipped = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in rects]
    clipped = [rect for rect in clipped if rect[2] > rect[0] and rect[3] > rect[1]]
    xs = sorted({x0, x1, *[value for rect in clipped for value in (rect[0], rect[2])]})
    ys = sorted({y0, y1, *[value for rect in clipped for value in (rect[1], rect[3])]})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            middle_x = (left + right) / 2
            middle_y = (bottom + top) / 2
            if not any(a <= middle_x <= c and b <= middle_y <= d for a, b, c, d in clipped):
                return False
    return True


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


def check_outline(lef, die, failures):
    width, height = DIE
    if abs(die[2] - die[0] - width) > TOLERANCE or abs(die[3] - die[1] - height) > TOLERANCE or die[:2] != (0, 0):
        failures.append(f"DEF: die {die} is not the plan's {width} x {height} um from the origin")
    size = lef["size"]
    if abs(size[0] - (die[2] - die[0])) > TOLERANCE or abs(size[1] - (die[3] - die[1])) > TOLERANCE:
        failures.append(f"LEF: SIZE {size[0]} BY {size[1]} is not the die's {die[2] - die[0]} x {die[3] - die[1]}")
    if lef["class"] != "BLOCK":
        failures.append(f"LEF: CLASS {lef['class']}, not BLOCK")
    region = (NOTCH[0] + NOTCH_SPACING, NOTCH[1] + NOTCH_SPACING, width, height)
    layers = set(lef["obs"]) | {layer for pin in lef["pins"].values() for layer, _ in pin["shapes"]}
    if not layers:
        failures.append("LEF: no layers")
    for layer in sorted(layers):
        if not covered(lef["obs"].get(layer, []), region):
            failures.append(f"LEF: notch {region} is not blocked on {layer}")


def pin_side(rects):
    """The edges of the L that every shape of a pin touches."""
    width, height = DIE
    sides = set()
    for index, (x0, y0, x1, y1) in enumerate(rects):
        touched = set()
        if abs(x0) <= TOLERANCE:
            touched.add("west")
        if abs(y0) <= TOLERANCE:
            touched.add("south west arm" if x1 <= NOTCH[0] + TOLERANCE else "south east arm"
                        if x0 >= NOTCH[0] - TOLERANCE else "south")
        if abs(x1 - width) <= TOLERANCE:
            touched.add("east")
        if abs(y1 - height) <= TOLERANCE:
            touched.add("north")
        if abs(x1 - NOTCH[0]) <= TOLERANCE and y0 >= NOTCH[1] - TOLERANCE:
            touched.add("notch")
        if abs(y1 - NOTCH[1]) <= TOLERANCE and x0 >= NOTCH[0] - TOLERANCE:
            touched.add("notch")
        sides = touched if index == 0 else sides & touched
    return sides


# Edges by interface, from the plan's Pins section
PIN_SIDES = [
    (re.compile(r"pix_prev_"), {"west"}, "north half"),
    (re.compile(r"pix_next_"), {"west"}, "south half"),
    (re.compile(r"vin_"), {"south east arm"}, None),
    (re.compile(r"vout_"), {"notch"}, None),
    (re.compile(r"(clk|rst_n|scan_)"), {"south west arm"}, None),
]


def check_pins(lef, failures):
    width, height = DIE
    for name, pin in sorted(lef["pins"].items()):
        rects = [rect for _, rect in pin["shapes"]]
        if not rects:
            failures.append(f"LEF: pin {name} has no shapes")
            continue
        for x0, y0, x1, y1 in rects:
            if x1 > NOTCH[0] + TOLERANCE and y1 > NOTCH[1] + TOLERANCE:
                failures.append(f"LEF: pin {name} has a shape inside the notch")
            if x0 < -TOLERANCE or y0 < -TOLERANCE or x1 > width + TOLERANCE or y1 > height + TOLERANCE:
                failures.append(f"LEF: pin {name} has a shape outside the die")
        if pin["use"] in SUPPLY_USES:
            continue
        for pattern, wanted, half in PIN_SIDES:
            if not pattern.match(name):
                continue
            sides = pin_side(rects)
            if not sides & wanted:
                failures.append(f"LEF: pin {name} is on {sorted(sides) or 'no edge'}, not {sorted(wanted)[0]}")
            middle = sum((rect[1] + rect[3]) / 2 for rect in rects) / len(rects)
            if half == "north half" and middle < height / 2:
                failures.append(f"LEF: pin {name} at y {middle:.2f} is not in the north half")
            if half == "south half" and middle > height / 2:
                failures.append(f"LEF: pin {name} at y {middle:.2f} is not in the south half")
            break
        else:
            failures.append(f"LEF: pin {name} has no side rule")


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
    parser.add_argument("--lib", action="append", required=True, metavar="CORNER=PATH", help="timing model")
    arguments = parser.parse_args()

    try:
        models = {}
        for entry in arguments.lib:
            corner, _, path = entry.partition("=")
            if corner not in CORNERS or not path or corner in models:
                raise InputError(f"--lib {entry}: expected one of {', '.join(CORNER_ORDER)}=PATH, each once")
            models[corner] = read_model(path, arguments.top)
        rtl = read_rtl_ports(arguments.rtl, arguments.top)
        die = read_die(arguments.def_file)
        lef = read_lef(arguments.lef, arguments.top)
    except InputError as error:
        print(f"check_handoff: cannot run: {error}")
        return 2

    failures = []
    check_ports(rtl, lef, models, failures)
    check_outline(lef, die, failures)
    check_pins(lef, failures)
    means = check_corners(models, failures)

    bits = sum(width or 1 for _, width in rtl.values())
    print(f"check_handoff: {len(rtl)} ports ({bits} bits), {len(lef['pins'])} LEF pins, "
          f"layers {len(set(lef['obs']))}, corners "
          + ", ".join(f"{corner} {'/'.join(means.get(corner, ['none']))} ps" for corner in models)
          + " (clock-to-output/minimum period)")
    for failure in failures:
        print(f"FAIL {failure}")
    print("check_handoff: " + ("PASS" if not failures else f"FAIL ({len(failures)})"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

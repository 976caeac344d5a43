#!/usr/bin/env python3
"""Hold a placed DEF of echidna_me and the flow's settings to the floorplan and scan rules.

Exit status 0 only when every rule passes; 1 when a rule fails; 2 when the inputs cannot be read,
so a rule that cannot run never passes.
"""
import argparse
import bisect
import re
import sys
import tomllib
from collections import defaultdict

from utilization import measure

# Rules from the plan's Floorplan and Clock, power, test sections
MIN_CHANNEL = 14.0          # um between facing pin edges, else a hard placement blockage
MIN_PIXEL_STRIP = 16.0      # um of tapped rows between the west edge and the first bank
CONTROL_END = 6.0           # um at the control end of a bank's pin edge
TAP_REACH = 30.0            # um from a cell to a tap along each of its wells
UTILIZATION = (40.0, 60.0)  # percent, cells and macros over the L core
ASPECT = (1.35, 1.65)       # bounding box, wider than tall
NOTCH_SHARE = (0.2, 0.3)    # notch area over the bounding box
BANK_ROW = 8
VECTOR_MACROS = 4
SCAN_CHAINS = 16
PIN_SPACING = 0.05          # um kept between a pin's track and a strap
PIN_REACH = 20.0            # um from a pin within which a strap on its track blocks it
GLOBAL_SPILL = 10.0         # um into a blockage that a globally placed cell may still reach
CONTROL_PINS = re.compile(r"^(addr_in\[\d+\]|ce_in|we_in|clk)$")
ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}


class InputError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def statements(text):
    """Split a DEF or LEF section into ';'-terminated statements of tokens."""
    return [part.split() for part in text.split(";") if part.strip()]


def read_lef(paths):
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([^;]+);", body)
            if not size or not kind:
                raise InputError(f"{path}: macro {name} without SIZE or CLASS")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                pin_name, pin_body = pin.groups()
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                rects = [tuple(float(value) for value in rect.groups())
                         for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)]
                pins[pin_name] = {
                    "direction": direction.group(1) if direction else "",
                    "use": use.group(1) if use else "SIGNAL",
                    "rects": rects,
                }
            macros[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": " ".join(kind.group(1).split()),
                "pins": pins,
            }
    return macros


def section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\s*$", text, re.S | re.M)
    return match.group(1) if match else None


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not units or not die:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    corners = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    design = {"scale": scale, "die": (min(x for x, _ in corners), min(y for _, y in corners),
                                      max(x for x, _ in corners), max(y for _, y in corners))}

    rows = []
    for match in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)\s*;",
                             text, re.M):
        _, _, x, y, _, count, _, step, _ = match.groups()
        x0 = int(x) / scale
        rows.append((x0, int(y) / scale, x0 + int(count) * int(step) / scale))
    if not rows:
        raise InputError(f"{path}: no rows")
    design["rows"] = rows

    components = {}
    body = section(text, "COMPONENTS")
    if body is None:
        raise InputError(f"{path}: no COMPONENTS")
    for tokens in statements(body):
        if tokens[0] != "-":
            raise InputError(f"{path}: unread component entry {' '.join(tokens[:4])}")
        name, master = unescape(tokens[1]), tokens[2]
        place = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                place = (int(tokens[index + 2]) / scale, int(tokens[index + 3]) / scale, tokens[index + 5], token)
        components[name] = {"master": master, "place": place}
    design["components"] = components

    pins = {}
    body = section(text, "PINS")
    if body is None:
        raise InputError(f"{path}: no PINS")
    for tokens in statements(body):
        if tokens[0] != "-":
            raise InputError(f"{path}: unread pin entry {' '.join(tokens[:4])}")
        name = unescape(tokens[1])
        joined = " ".join(tokens)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", joined)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", joined)
        direction = re.search(r"\+ DIRECTION (\S+)", joined)
        use = re.search(r"\+ USE (\S+)", joined)
        entry = {"direction": direction.group(1) if direction else "", "use": use.group(1) if use else "SIGNAL"}
        if layer and place:
            x, y = int(place.group(2)) / scale, int(place.group(3)) / scale
            xs = (int(layer.group(2)) / scale, int(layer.group(4)) / scale)
            ys = (int(layer.group(3)) / scale, int(layer.group(5)) / scale)
            entry.update(layer=layer.group(1), box=(x + min(xs), y + min(ys), x + max(xs), y + max(ys)))
        pins[name] = entry
    design["pins"] = pins

    blockages = {"placement": [], "routing": defaultdict(list)}
    body = section(text, "BLOCKAGES") or ""
    for tokens in statements(body):
        joined = " ".join(tokens)
        rects = [tuple(int(value) / scale for value in rect) for rect in
                 re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", joined)]
        if tokens[:2] == ["-", "LAYER"]:
            blockages["routing"][tokens[2]].extend(rects)
        elif tokens[:2] == ["-", "PLACEMENT"]:
            if "+ SOFT" in joined or "+ PARTIAL" in joined:
                continue
            blockages["placement"].extend(rects)
        else:
            raise InputError(f"{path}: unread blockage {joined[:60]}")
    design["blockages"] = blockages

    nets = {}
    body = section(text, "NETS")
    if body is None:
        raise InputError(f"{path}: no NETS")
    for tokens in statements(body):
        if tokens[0] != "-":
            raise InputError(f"{path}: unread net entry {' '.join(tokens[:4])}")
        joined = " ".join(tokens[2:]).split(" + ")[0]
        nets[unescape(tokens[1])] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", joined)]
    design["nets"] = nets

    supply_layers = defaultdict(set)
    straps = defaultdict(list)
    body = section(text, "SPECIALNETS") or ""
    for tokens in statements(body):
        if tokens[0] == "-":
            joined = " ".join(tokens)
            for layer in re.findall(r"(?:ROUTED|NEW) (\S+) \d+", joined):
                supply_layers[unescape(tokens[1])].add(layer)
            for layer, width, x0, y0, x1, y1 in re.findall(
                    r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", joined):
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                straps[layer].append(tuple(int(value) / scale for value in (x0, y0, x1, y1, width)))
    design["supply_layers"] = supply_layers
    design["straps"] = straps
    return design


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def transform(rect, width, height, orient):
    """A rect of a macro's LEF in the placed macro's frame (origin at its lower left)."""
    x0, y0, x1, y1 = rect
    if orient == "N":
        return rect
    if orient == "S":
        return (width - x1, height - y1, width - x0, height - y0)
    if orient == "FN":
        return (width - x1, y0, width - x0, y1)
    if orient == "FS":
        return (x0, height - y1, x1, height - y0)
    raise InputError(f"macro orientation {orient} is not one of the four upright ones")


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def covered(box, rects, margin=0.01):
    return any(r[0] <= box[0] + margin and r[1] <= box[1] + margin and r[2] >= box[2] - margin and r[3] >= box[3] - margin
               for r in rects)


class Checker:
    def __init__(self):
        self.failures = 0

    def rule(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--global", dest="global_placement", action="store_true",
                        help="the DEF is from global placement: cells are not yet on rows")
    args = parser.parse_args()

    try:
        library = read_lef(args.lef)
        design = read_def(args.def_file)
        settings = read_settings(args.settings)
        with open(args.limits, "rb") as handle:
            limits = tomllib.load(handle)
        run(Checker(), library, design, settings, limits, args.global_placement, sys.exit)
    except (InputError, OSError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL input: {error}")
        sys.exit(2)


def run(check, library, design, settings, limits, global_placement, finish):
    die = design["die"]
    components = design["components"]
    for name, component in components.items():
        if component["master"] not in library:
            raise InputError(f"no LEF for {component['master']} of {name}")

    # Outline and notch
    width, height = die[2] - die[0], die[3] - die[1]
    check.rule("outline", ASPECT[0] <= width / height <= ASPECT[1],
               f"bounding box {width:.2f} x {height:.2f} um, {width / height:.2f}:1")
    notches = [r for r in design["blockages"]["placement"]
               if abs(r[2] - die[2]) < 0.01 and abs(r[3] - die[3]) < 0.01]
    if not notches:
        check.rule("notch", False, "no hard placement blockage at the northeast corner")
        return finish(1)
    notch = max(notches, key=lambda r: (r[2] - r[0]) * (r[3] - r[1]))
    share = (notch[2] - notch[0]) * (notch[3] - notch[1]) / (width * height)
    check.rule("notch", NOTCH_SHARE[0] <= share <= NOTCH_SHARE[1],
               f"{notch[2] - notch[0]:.2f} x {notch[3] - notch[1]:.2f} um at ({notch[0]:.2f}, {notch[1]:.2f}), "
               f"{100 * share:.1f}% of the bounding box")
    inner = (notch[0] + 0.5, notch[1] + 0.5, notch[2], notch[3])
    missing = [f"M{level}" for level in range(1, 10) if not covered(inner, design["blockages"]["routing"].get(f"M{level}", []))]
    check.rule("notch routing", not missing, f"obstructions on M1 to M9{', missing on ' + ' '.join(missing) if missing else ''}")
    levels = sorted({r[1] for r in design["rows"]})
    row_height = min(b - a for a, b in zip(levels, levels[1:]))
    rows_in_notch = [r for r in design["rows"] if overlaps((r[0], r[1], r[2], r[1] + row_height), notch)]
    check.rule("notch rows", not rows_in_notch, f"{len(rows_in_notch)} rows reach into the notch")

    # Core edges, from the rows' extent and the notch
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + row_height)
    core_notch_left = max(r[2] for r in design["rows"] if r[1] + row_height > notch[1])
    core_notch_bottom = max(r[1] + row_height for r in design["rows"] if r[2] > notch[0])

    # Macros and their rows
    placed = {}
    for name, component in components.items():
        master = library[component["master"]]
        if component["place"] is None:
            check.rule("placed", False, f"{name} has no location")
            continue
        x, y, orient, status = component["place"]
        w, h = (master["width"], master["height"])
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        placed[name] = {"box": (x, y, x + w, y + h), "orient": orient, "status": status, "master": component["master"]}
    macros = {name: entry for name, entry in placed.items() if library[entry["master"]]["class"].startswith("BLOCK")}
    north = sorted((n for n, m in macros.items() if m["master"] == "fakeram_256x128" and "u_window_prev" in n),
                   key=lambda n: macros[n]["box"][0])
    south = sorted((n for n, m in macros.items() if m["master"] == "fakeram_256x128" and "u_window_next" in n),
                   key=lambda n: macros[n]["box"][0])
    vector = sorted((n for n, m in macros.items() if m["master"] == "fakeram_256x64"), key=lambda n: macros[n]["box"][0])
    check.rule("macro count", len(north) == BANK_ROW and len(south) == BANK_ROW and len(vector) == VECTOR_MACROS
               and len(macros) == 2 * BANK_ROW + VECTOR_MACROS,
               f"{len(north)} previous-frame banks, {len(south)} next-frame banks, {len(vector)} vector-store macros, "
               f"{len(macros)} macros in all")

    for name, entry in macros.items():
        box = entry["box"]
        legal = (entry["status"] == "FIXED" and core[0] - 0.01 <= box[0] and box[2] <= core[2] + 0.01
                 and core[1] - 0.01 <= box[1] and box[3] <= core[3] + 0.01 and not overlaps(box, notch)
                 and all(round(value * design["scale"]) % 1 == 0 for value in box))
        others = [other for other, second in macros.items() if other != name and overlaps(box, second["box"])]
        check.rule("macro legal", legal and not others,
                   f"{name} {ORIENT.get(entry['orient'], entry['orient'])} at ({box[0]:.3f}, {box[1]:.3f}) {entry['status']}"
                   f"{', overlaps ' + others[0] if others else ''}")

    def pin_side(name):
        """The edge that a macro's signal pins face, and the span of its control pins, in die coordinates."""
        entry = macros[name]
        master = library[entry["master"]]
        xs, controls = [], []
        for pin_name, pin in master["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            for rect in pin["rects"]:
                placed_rect = transform(rect, master["width"], master["height"], entry["orient"])
                xs.append((placed_rect[0] + placed_rect[2]) / 2)
                if CONTROL_PINS.match(pin_name):
                    controls.append(entry["box"][1] + (placed_rect[1] + placed_rect[3]) / 2)
        side = "west" if max(xs) < master["width"] / 2 else "east" if min(xs) > master["width"] / 2 else "both"
        return side, min(controls), max(controls)

    band_low = max(macros[n]["box"][3] for n in south) if south else 0
    band_high = min(macros[n]["box"][1] for n in north) if north else 0
    check.rule("middle band", 60.0 <= band_high - band_low <= 80.0, f"{band_high - band_low:.2f} um between the bank rows")

    def row_rules(label, names, row_edge, toward_band, allowed):
        if not names:
            return []
        channels = []
        for index, name in enumerate(names):
            entry = macros[name]
            side, low, high = pin_side(name)
            box = entry["box"]
            expected = "east" if index % 2 == 0 else "west"
            at_edge = abs((box[1] if row_edge == "south" else box[3]) - (core[1] if row_edge == "south" else core[3])) < 0.1
            control_ok = (high >= box[3] - CONTROL_END and low >= box[3] - CONTROL_END) if toward_band == "up" \
                else (low <= box[1] + CONTROL_END and high <= box[1] + CONTROL_END)
            check.rule(f"{label} orientation", ORIENT[entry["orient"]] in allowed[index % 2] and side == expected
                       and control_ok and at_edge,
                       f"{name} {ORIENT[entry['orient']]}, pins face {side}, control pins {low:.2f} to {high:.2f} um, "
                       f"{'at' if at_edge else 'off'} the {row_edge} core edge")
        for first, second in zip(names[0::2], names[1::2]):
            channels.append(macros[second]["box"][0] - macros[first]["box"][2])
        return channels

    bank_channels = row_rules("south row", south, "south", "up", (("MY",), ("R0",)))
    bank_channels += row_rules("north row", north, "north", "down", (("R180",), ("MX",)))
    vector_channels = row_rules("vector store", vector, "south", "up", (("MY",), ("R0",)))
    check.rule("channels", all(c >= MIN_CHANNEL for c in bank_channels + vector_channels),
               "pin-facing channels of " + ", ".join(f"{c:.2f}" for c in bank_channels + vector_channels) + " um")
    if south and north:
        strip = min(macros[south[0]]["box"][0], macros[north[0]]["box"][0]) - core[0]
        check.rule("pixel strip", strip >= MIN_PIXEL_STRIP - 0.01, f"{strip:.2f} um of rows at the west edge")
    for name in vector:
        box = macros[name]["box"]
        check.rule("vector store place", box[0] >= notch[0] and abs(box[1] - core[1]) < 0.1,
                   f"{name} at x {box[0]:.2f} um, south edge of the southeast arm")

    # Narrow gaps between macros, or between a macro and the core edge, are blocked
    edges = [(core[0] - 1, core[1], core[0], core[3]), (core[2], core[1], core[2] + 1, core_notch_bottom),
             (core_notch_left, core_notch_bottom, core_notch_left + 1, core[3]), (core[0], core[1] - 1, core[2], core[1]),
             (core[0], core[3], core_notch_left, core[3] + 1), (core_notch_left, core_notch_bottom, core[2], core_notch_bottom + 1)]
    boxes = [m["box"] for m in macros.values()]
    unblocked = []
    for a in boxes + edges:
        for b in boxes + edges:
            if a in edges and b in edges:
                continue
            low, high, gap = max(a[1], b[1]), min(a[3], b[3]), b[0] - a[2]
            if high > low and 1e-3 < gap < MIN_CHANNEL and not covered((a[2], low, b[0], high), design["blockages"]["placement"]):
                unblocked.append(f"{gap:.2f} um at x {a[2]:.2f}")
            low, high, gap = max(a[0], b[0]), min(a[2], b[2]), b[1] - a[3]
            if high > low and 1e-3 < gap < MIN_CHANNEL and not covered((low, a[3], high, b[1]), design["blockages"]["placement"]):
                unblocked.append(f"{gap:.2f} um at y {a[3]:.2f}")
    check.rule("narrow gaps", not unblocked, f"{len(unblocked)} gaps under {MIN_CHANNEL} um without a hard blockage"
               + (": " + ", ".join(unblocked[:4]) if unblocked else ""))

    # Cells: keep-outs, taps and utilization
    cells = {name: entry for name, entry in placed.items() if name not in macros}
    taps = defaultdict(list)
    for name, entry in cells.items():
        if library[entry["master"]]["class"] == "CORE WELLTAP":
            box = entry["box"]
            taps[round((box[1] - core[1]) / row_height)].append((box[0] + box[2]) / 2)
    for row in taps.values():
        row.sort()
    utilization = measure(design["rows"], row_height,
                          [(library[entry["master"]]["class"], library[entry["master"]]["width"],
                            library[entry["master"]]["height"]) for entry in placed.values()])
    check.rule("utilization", UTILIZATION[0] <= utilization.percent <= UTILIZATION[1], utilization.describe())

    # Before legalization cells still overlap macro edges and spill a little
    # into blockages, so then only a cell deeper than the legalizer's reach in a
    # hard blockage, the notch among them, fails.
    keepout = design["blockages"]["placement"] + ([] if global_placement else [m["box"] for m in macros.values()])
    depth = GLOBAL_SPILL if global_placement else 0.0
    intruders, far = [], []
    for name, entry in cells.items():
        box = entry["box"]
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if any(r[0] + depth < centre[0] < r[2] - depth and r[1] + depth < centre[1] < r[3] - depth for r in keepout):
            intruders.append(name)
        if global_placement or library[entry["master"]]["class"] == "CORE WELLTAP":
            continue
        row = round((box[1] - core[1]) / row_height)
        if tap_reach(taps, row, centre[0]) > TAP_REACH:
            far.append(f"{name} ({tap_reach(taps, row, centre[0]):.1f} um)")
    check.rule("keep-outs", not intruders, f"{len(intruders)} cells inside "
               + (f"a hard blockage by over {GLOBAL_SPILL} um" if global_placement else "a macro or a hard blockage")
               + (": " + ", ".join(intruders[:3]) if intruders else ""))
    uncovered = []
    for x0, y, x1 in design["rows"]:
        row = round((y - core[1]) / row_height)
        position = x0
        while position <= x1:
            if tap_reach(taps, row, position) > TAP_REACH:
                uncovered.append(f"row at y {y:.2f} um, x {position:.1f} um")
                break
            position += 1.0
    check.rule("tap rows", not uncovered, f"{len(uncovered)} of {len(design['rows'])} row pieces with a place further than "
               f"{TAP_REACH} um from a tap on a well" + (": " + ", ".join(uncovered[:3]) if uncovered else ""))
    if not global_placement:
        check.rule("taps", not far, f"{len(far)} of {len(cells)} cells further than {TAP_REACH} um from a tap on a well"
                   + (": " + ", ".join(far[:3]) if far else ""))

    # Pins by interface and edge
    pins = design["pins"]
    unplaced = [name for name, pin in pins.items() if "box" not in pin and pin["use"] not in ("POWER", "GROUND")]
    check.rule("pins placed", not unplaced, f"{len(unplaced)} ports without a pin" + (": " + ", ".join(unplaced[:4]) if unplaced else ""))
    north_span = (macros[north[0]]["box"][1], macros[north[0]]["box"][3]) if north else (0, 0)
    south_span = (macros[south[0]]["box"][1], macros[south[0]]["box"][3]) if south else (0, 0)
    def in_band(b):
        return b[0] <= die[0] + 0.01 and south_span[1] <= b[1] and b[3] <= north_span[0]

    def on_east_arm(b):
        return b[2] >= die[2] - 0.01 and b[3] <= notch[1]

    sides = [
        ("pix_prev_", lambda b: b[0] <= die[0] + 0.01 and north_span[0] <= b[1] and b[3] <= north_span[1], "M4 M6",
         "west edge beside the north bank row"),
        ("pix_next_", lambda b: b[0] <= die[0] + 0.01 and south_span[0] <= b[1] and b[3] <= south_span[1], "M4 M6",
         "west edge beside the south bank row"),
        ("vin_", lambda b: b[1] <= die[1] + 0.01 and b[0] >= notch[0], None, "south edge of the southeast arm"),
        ("vout_", lambda b: (abs(b[2] - notch[0]) < 0.01 and b[1] >= notch[1]) or (abs(b[3] - notch[1]) < 0.01 and b[0] >= notch[0]),
         None, "inner edges of the notch"),
        ("clk", in_band, None, "west edge between the bank rows"),
        ("rst_n", in_band, None, "west edge between the bank rows"),
        ("scan_en", in_band, None, "west edge between the bank rows"),
    ]
    for chain in range(16):
        where, text = (in_band, "west edge between the bank rows") if chain < 8 else (on_east_arm, "east edge of the southeast arm")
        sides += [(f"scan_in[{chain}]", where, None, text), (f"scan_out[{chain}]", where, None, text)]
    # No port enters a channel between window banks, where the SRAM pins and refill buses run
    in_channels = []
    for row, edge in ((south, 1), (north, 3)):
        spans = sorted((macros[name]["box"][0], macros[name]["box"][2]) for name in row)
        gaps = [(left[1], right[0]) for left, right in zip(spans, spans[1:])]
        for name, pin in pins.items():
            box = pin.get("box")
            if box and abs(box[edge] - die[edge]) < 0.01 and any(low < box[0] and box[2] < high for low, high in gaps):
                in_channels.append(name)
    check.rule("bank channels", not in_channels, f"{len(in_channels)} pins in the channels between window banks"
               + (": " + ", ".join(sorted(in_channels)[:6]) if in_channels else ""))
    top_signal = limits["routing"]["top_layer"]
    for prefix, where, layers, text in sides:
        group = [(name, pin) for name, pin in pins.items() if name.startswith(prefix) and "box" in pin]
        wrong = [name for name, pin in group if not where(pin["box"]) or (layers and pin["layer"] not in layers.split())]
        check.rule("pin side", group and not wrong, f"{len(group)} {prefix}* pins on the {text}"
                   + (f" on {layers}" if layers else "") + (", misplaced: " + ", ".join(wrong[:4]) if wrong else ""))
    high = [name for name, pin in pins.items() if "layer" in pin and pin["use"] not in ("POWER", "GROUND")
            and int(pin["layer"][1:]) > int(top_signal[1:])]
    check.rule("pin layers", not high, f"{len(high)} signal pins above {top_signal}")

    # Every pin can be reached straight from the edge, past the grid's straps on its layer
    blocked = []
    for name, pin in pins.items():
        if "box" not in pin or pin["use"] in ("POWER", "GROUND"):
            continue
        box = pin["box"]
        horizontal = box[2] - box[0] > box[3] - box[1]
        for x0, y0, x1, y1, strap_width in design["straps"].get(pin["layer"], []):
            if horizontal and y0 == y1:
                near = abs(y0 - (box[1] + box[3]) / 2) < (strap_width + box[3] - box[1]) / 2 + PIN_SPACING
                ahead = min(abs(min(x0, x1) - box[2]), abs(max(x0, x1) - box[0])) < PIN_REACH
            elif not horizontal and x0 == x1:
                near = abs(x0 - (box[0] + box[2]) / 2) < (strap_width + box[2] - box[0]) / 2 + PIN_SPACING
                ahead = min(abs(min(y0, y1) - box[3]), abs(max(y0, y1) - box[1])) < PIN_REACH
            else:
                continue
            if near and ahead:
                blocked.append(f"{name} on {pin['layer']}")
                break
    check.rule("pin access", not blocked, f"{len(blocked)} pins face a supply strap on their own layer"
               + (": " + ", ".join(blocked[:4]) if blocked else ""))

    # Routing layers of the flow and of the grid
    top_supply = limits["routing"]["top_supply_layer"]
    check.rule("routing layers", settings.get("MAX_ROUTING_LAYER") == top_signal and settings.get("MIN_ROUTING_LAYER") in ("M1", "M2"),
               f"signals on {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, limit {top_signal}")
    for net in ("VDD", "VSS"):
        layers = design["supply_layers"].get(net, set())
        check.rule("supply layers", {"M1", "M2", "M5", "M6", "M8", top_supply} <= layers,
                   f"{net} on {' '.join(sorted(layers)) or 'no layer'}")

    # Scan chains, through any buffers that repair put on them
    loads = defaultdict(list)
    drivers = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            if inst == "PIN":
                continue
            master = library[components[inst]["master"]]
            direction = master["pins"].get(pin, {}).get("direction", "")
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    net_of = {}
    for net, terminals in design["nets"].items():
        for terminal in terminals:
            net_of[terminal] = net

    def reachable(net):
        """Scan inputs and scan-out ports that a net reaches through buffers and inverters, with their inversions."""
        found, ports, queue = [], [], [(net, 0)]
        while queue:
            current, inversions = queue.pop()
            for inst, pin in design["nets"].get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out["):
                        ports.append((pin, inversions))
                    continue
                master = components[inst]["master"]
                if master.startswith("SDFH") and pin == "SI":
                    found.append((inst, inversions))
                elif repeater(library[master], master) and library[master]["pins"].get(pin, {}).get("direction") == "INPUT":
                    queue.append((net_of.get((inst, output_pin(library[master])), ""), inversions + inverting(master)))
        return found, ports

    # Spare flops stay out of the chains
    scan_flops = {name for name, component in components.items()
                  if component["master"].startswith("SDFH") and not name.startswith("spare_")}
    lengths, seen, broken, inverting_chains = [], set(), [], 0
    for chain in range(SCAN_CHAINS):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        length, inversions = 0, 0
        while True:
            found, ports = reachable(net) if net else ([], [])
            if len(found) == 1 and found[0][0] not in seen:
                seen.add(found[0][0])
                length += 1
                inversions += found[0][1] + 1
                net = net_of.get((found[0][0], "QN"))
                continue
            if not found and [port for port, _ in ports] == [f"scan_out[{chain}]"]:
                lengths.append(length)
                inverting_chains += (inversions + ports[0][1]) % 2
            else:
                broken.append(f"chain {chain} after {length} flops")
            break
    check.rule("scan chains", not broken and len(lengths) == SCAN_CHAINS and seen == scan_flops,
               f"{len(lengths)} chains of {SCAN_CHAINS} traced from scan_in to scan_out, {len(seen)} of {len(scan_flops)} scan flops, "
               f"{inverting_chains} chains inverting" + (", broken: " + ", ".join(broken[:4]) if broken else ""))
    if lengths:
        check.rule("scan balance", max(lengths) - min(lengths) <= 1, f"chains of {min(lengths)} to {max(lengths)} flops")
    enables = [name for name in scan_flops
               if not reaches_port(net_of.get((name, "SE")), "scan_en", drivers, components, library, net_of, design)]
    check.rule("scan enable", not enables, f"{len(scan_flops) - len(enables)} of {len(scan_flops)} SE pins on scan_en "
               "or its buffer tree, without inversion")

    if global_placement:
        print("note: global placement, so cells are held only to the hard blockages, and taps only by rows")
    print(f"{check.failures} rules failed")
    finish(1 if check.failures else 0)


def tap_reach(taps, row, position):
    """Distance to the nearest tap on the worse of a row's two wells, each shared with the row beside it."""
    return max(min((abs(tap - position) for level in wells for tap in nearest(taps.get(level, []), position)),
                   default=float("inf")) for wells in ((row, row - 1), (row, row + 1)))


def nearest(values, position):
    index = bisect.bisect_left(values, position)
    return values[max(index - 1, 0):index + 1]


def repeater(master, name):
    """A cell of one input and one output that buffers or inverts."""
    directions = [pin["direction"] for pin in master["pins"].values() if pin["use"] not in ("POWER", "GROUND")]
    return sorted(directions) == ["INPUT", "OUTPUT"] and re.match(r"^(BUF|HB|INV|CKINV)", name) is not None


def inverting(name):
    return 1 if re.match(r"^(INV|CKINV)", name) else 0


def output_pin(master):
    return next(name for name, pin in master["pins"].items() if pin["direction"] == "OUTPUT")


def input_pin(master):
    return next(name for name, pin in master["pins"].items() if pin["direction"] == "INPUT" and pin["use"] not in ("POWER", "GROUND"))


def reaches_port(net, port, drivers, components, library, net_of, design):
    """Whether a net comes from a port through buffers and an even number of inverters."""
    inversions = 0
    for _ in range(64):
        if net is None:
            return False
        if any(inst == "PIN" and pin == port for inst, pin in design["nets"].get(net, [])):
            return inversions % 2 == 0
        driver = drivers.get(net)
        if driver is None:
            return False
        master = components[driver[0]]["master"]
        if not repeater(library[master], master):
            return False
        inversions += inverting(master)
        net = net_of.get((driver[0], input_pin(library[master])))
    return False


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Spare cells of a layout: groups, tie nets, the connections of a metal-only change, keep-outs and reach."""

import argparse
import glob
import math
import os
import re
import sys


class InputError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        text = re.sub(r"\\\n", " ", handle.read())
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            lef_class = re.search(r"CLASS\s+([^;]+);", body)
            if not size or not lef_class:
                raise InputError(f"{path}: macro {name} without SIZE or CLASS")
            pins = {}
            for pin_name, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins[pin_name] = direction.group(1) if direction else ""
            masters.setdefault(name, {"width": float(size.group(1)), "height": float(size.group(2)),
                                      "class": " ".join(lef_class.group(1).split()), "pins": pins})
    return masters


def section(text, name):
    start = re.search(rf"^{name}\s+(\d+)\s*;", text, re.M)
    end = text.find(f"\nEND {name}", start.end()) if start else -1
    if end < 0:
        raise InputError(f"no {name} section")
    statements = [part.strip() for part in text[start.end():end].split(";") if part.strip()]
    if len(statements) != int(start.group(1)):
        raise InputError(f"{name} holds {len(statements)} entries, its header says {start.group(1)}")
    return statements


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not units:
        raise InputError("no UNITS")
    scale = float(units.group(1))

    components = {}
    for statement in section(text, "COMPONENTS"):
        tokens = statement.split()
        if tokens[0] != "-" or len(tokens) < 3:
            raise InputError(f"unread component entry: {' '.join(tokens[:6])}")
        place = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                place = (int(tokens[index + 2]) / scale, int(tokens[index + 3]) / scale, tokens[index + 5])
        components[unescape(tokens[1])] = {"master": tokens[2], "place": place}

    nets = {}
    for statement in section(text, "NETS"):
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        match = re.match(r"-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)\s*$", head)
        if not match:
            raise InputError(f"unread net entry: {' '.join(head.split()[:6])}")
        terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
        nets[unescape(match.group(1))] = [(unescape(inst), unescape(pin)) for inst, pin in terminals]

    blockages = []
    for statement in section(text, "BLOCKAGES"):
        joined = " ".join(statement.split())
        if joined.startswith("- LAYER"):
            continue
        if not joined.startswith("- PLACEMENT"):
            raise InputError(f"unread blockage: {joined[:80]}")
        soft = "+ SOFT" in joined or "+ PARTIAL" in joined
        rects = re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", joined)
        if not rects:
            raise InputError(f"placement blockage without a rectangle: {joined[:80]}")
        for rect in rects:
            blockages.append((tuple(int(value) / scale for value in rect), soft))
    return components, nets, blockages


def read_changes(path):
    """The change list as (line number, pin of a spare, net or pin it joins, whether the spare drives it)."""
    changes, new_nets = [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "net" and len(words) == 2:
                new_nets.append((number, words[1]))
            elif words[0] == "drive" and len(words) == 3:
                changes.append((number, words[2], words[1], True))
            elif words[0] == "connect" and len(words) == 3:
                changes.append((number, words[1], words[2], False))
            else:
                raise InputError(f"{path} line {number} is not a change: {line.strip()}")
    return changes, new_nets


def box_of(component, master):
    x, y, orient = component["place"]
    width, height = master["width"], master["height"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def farthest(points, targets):
    """The point farthest from its nearest target, and that distance."""
    worst, worst_point = -1.0, None
    for x, y in points:
        # A point nearer to any target than the worst so far cannot be the farthest
        if any((x - tx) ** 2 + (y - ty) ** 2 <= worst for tx, ty in targets):
            continue
        nearest = min((x - tx) ** 2 + (y - ty) ** 2 for tx, ty in targets)
        if nearest > worst:
            worst, worst_point = nearest, (x, y)
    return math.sqrt(worst), worst_point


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
    parser.add_argument("def_file")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    parser.add_argument("--settings", required=True, help="flow settings with SPARE_GROUPS, SPARE_CELLS, SPARE_TIE_CELL")
    parser.add_argument("--changes", help="change list of a metal-only change; the spares it names are in use")
    parser.add_argument("--report", help="reStructuredText report")
    parser.add_argument("--result", help="file for the result line")
    arguments = parser.parse_args()

    def finish(line, report_text=""):
        print(line)
        if arguments.report:
            with open(arguments.report, "w") as report:
                title = f"Spare cells of {arguments.def_file}"
                report.write(f"{title}\n{'=' * len(title)}\n\n``{line}``\n\n{report_text}")
        if arguments.result:
            with open(arguments.result, "w") as result:
                result.write(line + "\n")
        sys.exit(0 if line.startswith("PASS") else 1)

    # Inputs
    try:
        settings = read_settings(arguments.settings)
        missing = [name for name in ("SPARE_GROUPS", "SPARE_CELLS", "SPARE_TIE_CELL") if not settings.get(name)]
        if missing:
            raise InputError(f"{arguments.settings} sets no {', '.join(missing)}")
        group_count = int(settings["SPARE_GROUPS"])
        pairs = settings["SPARE_CELLS"].split()
        tie_master = settings["SPARE_TIE_CELL"].strip()
        if len(pairs) % 2 or not pairs:
            raise InputError("SPARE_CELLS is not a list of kind and master pairs")
        kinds = dict(zip(pairs[0::2], pairs[1::2]))
        lefs = sorted(glob.glob(os.path.join(arguments.lef_dir, "*.lef")))
        if not lefs:
            raise InputError(f"no LEF in {arguments.lef_dir}")
        masters = read_lefs(lefs)
        components, nets, blockages = read_def(arguments.def_file)
        changes, new_nets = read_changes(arguments.changes) if arguments.changes else ([], [])
    except (OSError, InputError, ValueError) as error:
        finish(f"FAIL spares cannot read the inputs: {error}")
    unknown = sorted({component["master"] for component in components.values()} - set(masters))
    if unknown:
        finish(f"FAIL spares masters without a LEF: {', '.join(unknown[:5])}")
    if group_count < 1:
        finish("FAIL spares SPARE_GROUPS is zero")

    problems = []
    net_of = {}
    for net, terminals in nets.items():
        for terminal in terminals:
            net_of[terminal] = net

    # Groups: every kind with its master, and the tie cell
    expected = {}
    for group in range(group_count):
        prefix = f"spare_{group:02d}"
        expected[f"{prefix}_tie"] = (prefix, "tie", tie_master)
        for kind, master in kinds.items():
            expected[f"{prefix}_{kind}"] = (prefix, kind, master)
    for name, (prefix, kind, master) in expected.items():
        component = components.get(name)
        if component is None:
            problems.append(f"{name} is missing")
        elif component["master"] != master:
            problems.append(f"{name} is a {component['master']}, not a {master}")
        elif component["place"] is None:
            problems.append(f"{name} is not placed")
    extra = sorted(name for name in components if name.startswith("spare_") and name not in expected)
    problems += [f"{name} is not a spare of the settings" for name in extra]
    spares = {name: entry for name, entry in expected.items() if name in components
              and components[name]["master"] == entry[2] and components[name]["place"]}
    if not any(kind != "tie" for _, kind, _ in spares.values()):
        finish(f"FAIL spares no spare cell in {arguments.def_file}")

    # Pins of the change list, with the net that each must be on
    wanted = {}
    for number, pin_reference, target, drives in changes:
        spare, _, pin = pin_reference.rpartition("/")
        if spare not in spares:
            problems.append(f"line {number}: {spare} is not a spare cell of the layout")
            continue
        if pin not in masters[components[spare]["master"]]["pins"]:
            problems.append(f"line {number}: {spare} has no pin {pin}")
            continue
        if (spare, pin) in wanted:
            problems.append(f"line {number}: {pin_reference} is changed twice")
            continue
        inst, _, target_pin = target.rpartition("/")
        net = target if target in nets else net_of.get((inst, target_pin))
        if net is None:
            problems.append(f"line {number}: {target} is neither a net nor a connected pin of the layout")
            continue
        wanted[(spare, pin)] = net
        if drives:
            others = [f"{other}/{other_pin}" for other, other_pin in nets[net] if other in components
                      and (other, other_pin) != (spare, pin)
                      and masters[components[other]["master"]]["pins"].get(other_pin) == "OUTPUT"]
            if others:
                problems.append(f"line {number}: {net} is driven by {', '.join(others[:2])} besides {pin_reference}")
    for number, net in new_nets:
        if net not in nets:
            problems.append(f"line {number}: new net {net} is not in the layout")
    used = {spare for spare, _ in wanted}

    # Pins of every spare: the change list's, else inputs on the tie net and outputs open
    for name, (prefix, kind, master) in sorted(spares.items()):
        tie_net = f"{prefix}_tie_lo"
        for pin, direction in masters[master]["pins"].items():
            net = net_of.get((name, pin))
            if kind == "tie" and direction == "OUTPUT":
                should = wanted.get((name, pin), tie_net)
            elif (name, pin) in wanted:
                should = wanted[(name, pin)]
            elif direction == "INPUT":
                should = tie_net
            else:
                should = None
            if net != should:
                problems.append(f"{name}/{pin} should be {'on ' + should if should else 'open'}, "
                                f"is {'on ' + net if net else 'open'}")

    # Tie nets hold their tie cell and their own group's spare inputs alone
    for group in range(group_count):
        prefix = f"spare_{group:02d}"
        tie_net = f"{prefix}_tie_lo"
        if tie_net not in nets:
            problems.append(f"tie net {tie_net} is missing")
            continue
        strangers = [f"{inst}/{pin}" for inst, pin in nets[tie_net]
                     if inst not in spares or spares[inst][0] != prefix
                     or masters[components[inst]["master"]]["pins"].get(pin) != ("OUTPUT" if spares[inst][1] == "tie" else "INPUT")]
        if strangers:
            problems.append(f"{tie_net} also holds {', '.join(strangers[:3])}")

    # Spare flops stay out of the scan chains
    flops = [name for name, (_, _, master) in spares.items() if "SI" in masters[master]["pins"]]
    for name in flops:
        for pin in ("SI", "SE", "CLK"):
            net = net_of.get((name, pin))
            if (name, pin) not in wanted and net != f"{spares[name][0]}_tie_lo":
                problems.append(f"spare flop {name}/{pin} is on {net or 'no net'}, not its tie net")
        for pin, direction in masters[components[name]["master"]]["pins"].items():
            net = net_of.get((name, pin))
            if direction == "OUTPUT" and net and any(load == "SI" for _, load in nets[net]):
                problems.append(f"spare flop {name}/{pin} drives a scan input on {net}")

    # Keep-outs: bank channels (soft), the notch and other hard blockages, macros
    boxes = {name: box_of(components[name], masters[components[name]["master"]]) for name in spares}
    macros = [box_of(component, masters[component["master"]]) for component in components.values()
              if masters[component["master"]]["class"].startswith("BLOCK") and component["place"]]
    keepouts = [(rect, "a bank channel" if soft else "a hard placement blockage") for rect, soft in blockages]
    keepouts += [(box, "a macro") for box in macros]
    for name, box in sorted(boxes.items()):
        for rect, what in keepouts:
            if box[0] < rect[2] - 1e-6 and rect[0] < box[2] - 1e-6 and box[1] < rect[3] - 1e-6 and rect[1] < box[3] - 1e-6:
                problems.append(f"{name} at ({box[0]:.2f}, {box[1]:.2f}) lies in {what}")
                break

    # Reach from the logic to the nearest free spare of each kind, and to the nearest group
    logic = []
    for name, component in components.items():
        lef_class = masters[component["master"]]["class"]
        if name.startswith("spare_") or component["place"] is None:
            continue
        if lef_class.startswith("CORE") and lef_class not in ("CORE WELLTAP", "CORE SPACER"):
            logic.append(centre(box_of(component, masters[component["master"]])))
    if not logic:
        finish(f"FAIL spares no logic cell in {arguments.def_file}")
    groups = {}
    for name, (prefix, _, _) in spares.items():
        box = boxes[name]
        known = groups.get(prefix, box)
        groups[prefix] = (min(known[0], box[0]), min(known[1], box[1]), max(known[2], box[2]), max(known[3], box[3]))
    kind_rows = []
    for kind, master in kinds.items():
        members = [name for name, entry in spares.items() if entry[1] == kind]
        free = [centre(boxes[name]) for name in members if name not in used]
        in_use = len(members) - len(free)
        if free:
            distance, point = farthest(logic, free)
            reach = f"{distance:.1f}"
            where = f"({point[0]:.1f}, {point[1]:.1f})"
        else:
            reach = where = "none free"
        kind_rows.append((kind, master, in_use, len(free), reach, where))
    group_distance, group_point = farthest(logic, [centre(box) for box in groups.values()])
    kind_rows.append(("any", "group", "", "", f"{group_distance:.1f}", f"({group_point[0]:.1f}, {group_point[1]:.1f})"))

    # Report
    group_rows = []
    for prefix, box in sorted(groups.items()):
        x, y = centre(box)
        in_use = sorted(spares[name][1] for name in used if spares[name][0] == prefix)
        group_rows.append((prefix, f"{x:.2f}", f"{y:.2f}", " ".join(in_use) or "-"))
    text = ("Groups\n------\n\nPositions are the centres of the groups' cells.\n\n"
            + table(["Group", "x (um)", "y (um)", "Used"], group_rows)
            + "\n\nKinds\n-----\n\nReach is the largest distance in um, centre to centre, from any logic cell to the "
            + "nearest free spare of the kind, or to the nearest group, and the cell that is that far.\n\n"
            + table(["Kind", "Master", "Used", "Free", "Reach (um)", "Farthest cell (um)"], kind_rows) + "\n")
    if problems:
        text += "\nProblems\n--------\n\n" + "\n".join(f"- {problem}" for problem in problems) + "\n"
        for problem in problems[:20]:
            print(problem)
        finish(f"FAIL spares {len(problems)} problem{'s' if len(problems) > 1 else ''}: {problems[0]}", text)
    spare_count = sum(1 for _, kind, _ in spares.values() if kind != "tie")
    finish(f"PASS spares {len(groups)} groups of {len(kinds)} kinds and a tie cell, {spare_count} spares, "
           f"{len(used)} in use, every logic cell within {group_distance:.1f} um of a group", text)


if __name__ == "__main__":
    main()

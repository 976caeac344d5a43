#!/usr/bin/env python3
"""Clock gate of every SRAM macro in a gate-level netlist: gate, clock buffer, enable and scan enable."""

import argparse
import glob
import os
import re
import sys

NAME = "sram_clock_gate"
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
KIT_OUTPUTS = {"Y", "Q", "QN", "QN0", "QN1", "QN2", "QN3", "GCLK", "CON", "SN", "H", "L"}
MACRO_OUTPUTS = {"rd_out"}
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
FLOP_OUTPUT = re.compile(r"^(Q|QN|QN\d)$")
BUFFER = re.compile(r"^BUF")
DELAY = re.compile(r"^HB\d")
INVERTER = re.compile(r"^(INV|CKINVDC)")
GATE = re.compile(r"^ICG")

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.=:])
""", re.S | re.X)


class CannotRun(Exception):
    pass


def tokenize(text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        if match.lastgroup != "space":
            kind = "name" if match.lastgroup == "escaped" else match.lastgroup
            value = match.group()[1:] if match.lastgroup == "escaped" else match.group()
            tokens.append((kind, value, match.start()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise CannotRun(f"line {line}: cannot read '{text[position:position + 30].split(chr(10))[0]}'")
    return tokens


def constant_bits(text):
    """Bits of a sized constant, most significant first."""
    size, value = text.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if not size or re.search(r"[xXzZ?]", digits):
        raise CannotRun(f"constant {text} is not understood")
    number = int(digits, base)
    width = int(size)
    return [f"<1'b{(number >> bit) & 1}>" for bit in range(width - 1, -1, -1)]


class Netlist:
    def __init__(self, text):
        self.tokens = tokenize(text)
        self.text = text
        self.index = 0
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.aliases = []
        self.modules = []
        self.parse()

    def where(self):
        offset = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        return f"line {self.text.count(chr(10), 0, offset) + 1}"

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise CannotRun("netlist ends early")
        kind, value, _ = self.tokens[self.index]
        if expected is not None and value != expected:
            raise CannotRun(f"{self.where()}: '{expected}' expected, found '{value}'")
        self.index += 1
        return kind, value

    def take_name(self):
        kind, value = self.take()
        if kind != "name":
            raise CannotRun(f"{self.where()}: name expected, found '{value}'")
        return value

    def take_number(self):
        kind, value = self.take()
        if kind != "number":
            raise CannotRun(f"{self.where()}: number expected, found '{value}'")
        return int(value)

    def parse(self):
        while self.index < len(self.tokens):
            word = self.peek()
            if word == "module":
                self.take()
                self.modules.append(self.take_name())
                if self.peek() == "(":
                    self.take()
                    while self.peek() != ")":
                        self.take_name()
                        if self.peek() == ",":
                            self.take()
                    self.take(")")
                self.take(";")
            elif word == "endmodule":
                self.take()
            elif word in ("input", "output", "wire"):
                self.declaration()
            elif word == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    raise CannotRun(f"{self.where()}: assignment of {len(right)} bits to {len(left)}")
                self.aliases.extend(zip(left, right))
            else:
                self.instance()
        if len(self.modules) != 1:
            raise CannotRun(f"{len(self.modules)} modules where one flat module is expected")

    def declaration(self):
        _, kind = self.take()
        bits = None
        if self.peek() == "[":
            self.take()
            high = self.take_number()
            self.take(":")
            low = self.take_number()
            self.take("]")
            bits = (high, low)
        while True:
            name = self.take_name()
            if bits:
                self.ranges[name] = bits
            if kind != "wire":
                self.ports[name] = kind
            if self.peek() != ",":
                break
            self.take()
        self.take(";")

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self):
        """Net bits of an expression, most significant first."""
        kind, value = self.take()
        if value == "{":
            bits = self.expression()
            while self.peek() == ",":
                self.take()
                bits += self.expression()
            self.take("}")
            return bits
        if kind == "constant":
            return constant_bits(value)
        if kind != "name":
            raise CannotRun(f"{self.where()}: net expected, found '{value}'")
        if self.peek() != "[":
            return self.bits(value)
        self.take()
        high = self.take_number()
        if self.peek() == ":":
            self.take()
            low = self.take_number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        self.take("]")
        return [f"{value}[{high}]"]

    def instance(self):
        cell = self.take_name()
        name = self.take_name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take_name()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise CannotRun(f"instance {name} appears twice")
        self.instances[name] = (cell, pins)


def read_lef_directions(folder):
    directions = {}
    paths = sorted(glob.glob(os.path.join(folder, "*.lef")))
    if not paths:
        raise CannotRun(f"no LEF file in {folder}")
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    macro = fields[1]
                    directions.setdefault(macro, {})
                elif len(fields) >= 2 and fields[0] == "PIN" and macro:
                    pin = re.sub(r"\[\d+\]$", "", fields[1])
                elif len(fields) >= 2 and fields[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = fields[1].lower()
    return directions


class Connectivity:
    def __init__(self, netlist, lef_directions):
        self.netlist = netlist
        self.lef = lef_directions
        self.parent = {}
        for left, right in netlist.aliases:
            self.join(left, right)
        self.drivers = {}
        self.loads = {}
        for port, kind in netlist.ports.items():
            for bit in netlist.bits(port):
                role = self.drivers if kind == "input" else self.loads
                if kind not in ("input", "output"):
                    raise CannotRun(f"port {port} is {kind}")
                role.setdefault(self.find(bit), []).append(("port", bit, None))
        for bit in ("<1'b0>", "<1'b1>"):
            self.drivers.setdefault(self.find(bit), []).append(("constant", bit[1:-1], None))
        for name, (cell, pins) in netlist.instances.items():
            for pin, bits in pins.items():
                output = self.is_output(cell, pin)
                for position, bit in enumerate(bits):
                    label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    role = self.drivers if output else self.loads
                    role.setdefault(self.find(bit), []).append((name, label, cell))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # Constants stay the root so that a tied net is known by its value
            if second.startswith("<"):
                first, second = second, first
            self.parent[second] = first

    def is_output(self, cell, pin):
        if cell in self.lef:
            direction = self.lef[cell].get(pin)
            if direction not in ("input", "output"):
                raise CannotRun(f"pin {pin} of {cell} has direction {direction or 'unknown'}")
            return direction == "output"
        if KIT_CELL.match(cell):
            return pin in KIT_OUTPUTS
        if cell.startswith("fakeram"):
            return pin in MACRO_OUTPUTS
        raise CannotRun(f"cell {cell} is unknown, so the direction of its pin {pin} is not known")

    def net_of(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin)
        if not bits or len(bits) != 1:
            return None
        return self.find(bits[0])

    def trace(self, net):
        """The first driver back from a net that is no buffer, delay cell or inverter, and the inversions
        on the way. Delay cells are passed on every net, because hold repair puts them on data nets and
        the designed clock tree has one at its root."""
        inversions = 0
        for _ in range(256):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return (f"{len(drivers)} drivers on net {net}", None, None), inversions
            name, pin, cell = drivers[0]
            if cell is None or not passes(cell):
                return drivers[0], inversions
            inversions += bool(INVERTER.match(cell))
            net = self.net_of(name, "A")
            if net is None:
                return (f"{cell} {name} has no input A", None, None), inversions
        return (f"loop past net {net}", None, None), inversions


def passes(cell):
    return bool(BUFFER.match(cell) or DELAY.match(cell) or INVERTER.match(cell))


def describe(driver):
    name, pin, cell = driver
    if cell is not None:
        return f"{name}.{pin} ({cell})"
    if name in ("port", "constant"):
        return f"{name} {pin}"
    return name


def check_macro(connectivity, macro, clock_port, scan_port, gate_cell=None):
    """Misses of one macro and the names for its report line."""
    instances = connectivity.netlist.instances
    misses = []
    found = {"gate": "-", "cell": "-", "buffer": "-", "enable": "-"}

    clock_net = connectivity.net_of(macro, "clk")
    enable_net = connectivity.net_of(macro, "ce_in")
    if clock_net is None or enable_net is None:
        return [f"clk or ce_in of {macro} is not connected to one net"], found

    drivers = connectivity.drivers.get(clock_net, [])
    loads = connectivity.loads.get(clock_net, [])
    if len(drivers) == 1 and drivers[0][2] and GATE.match(drivers[0][2]) and drivers[0][1] == "GCLK":
        # The enable and scan enable are still followed, so that a netlist before clock tree synthesis
        # shows all that it can
        gate = drivers[0][0]
        misses.append(f"no clock buffer: clk net {clock_net} is driven by {describe(drivers[0])} directly")
    elif len(drivers) != 1 or drivers[0][2] is None or not BUFFER.match(drivers[0][2]) or drivers[0][1] != "Y":
        return [f"clk net {clock_net} is driven by {', '.join(map(describe, drivers)) or 'nothing'}, "
                f"not by one buffer"], found
    else:
        buffer = drivers[0][0]
        found["buffer"] = buffer
        if loads != [(macro, "clk", instances[macro][0])]:
            misses.append(f"clk net {clock_net} has {len(loads)} loads, not the macro's clk alone")

        gate_net = connectivity.net_of(buffer, "A")
        drivers = connectivity.drivers.get(gate_net, []) if gate_net else []
        loads = connectivity.loads.get(gate_net, []) if gate_net else []
        if len(drivers) != 1 or drivers[0][2] is None or not GATE.match(drivers[0][2]) or drivers[0][1] != "GCLK":
            misses.append(f"buffer {buffer} input net {gate_net} is driven by "
                          f"{', '.join(map(describe, drivers)) or 'nothing'}, not by one clock gate's GCLK")
            return misses, found
        gate = drivers[0][0]
        if [load[0] for load in loads] != [buffer]:
            others = [load[0] for load in loads if load[0] != buffer]
            misses.append(f"gate {gate} output net {gate_net} has {len(loads)} loads "
                          f"(also {', '.join(others[:2]) or 'none'}), not the buffer alone")
    found["gate"] = gate
    found["cell"] = instances[gate][0]
    if gate_cell and found["cell"] != gate_cell:
        misses.append(f"gate {gate} is {found['cell']}, not {gate_cell}")

    # Enable: the gate's and the macro's trace to the same register pin in the same polarity
    register, macro_inversions = connectivity.trace(enable_net)
    gate_enable = connectivity.net_of(gate, "ENA")
    if gate_enable is None:
        misses.append(f"ENA of {gate} is not connected")
    else:
        gate_register, gate_inversions = connectivity.trace(gate_enable)
        if register[2] is None or not FLOP.match(register[2]) or not FLOP_OUTPUT.match(register[1]):
            misses.append(f"ce_in comes from {describe(register)}, not a register")
        else:
            found["enable"] = (f"{register[0]}.{register[1]}, {macro_inversions} "
                               f"inverter{'' if macro_inversions == 1 else 's'}")
        if gate_register != register:
            misses.append(f"ENA comes from {describe(gate_register)}, ce_in from {describe(register)}")
        elif gate_inversions % 2 != macro_inversions % 2:
            misses.append(f"ENA and ce_in come from {describe(register)} in opposite polarity")

    scan_net = connectivity.net_of(gate, "SE")
    source, inversions = connectivity.trace(scan_net) if scan_net else (("no net", None, None), 0)
    if source[:2] != ("port", scan_port) or inversions % 2:
        misses.append(f"SE comes from {describe(source)}{' inverted' if inversions % 2 else ''}, not port {scan_port}")

    clock_net = connectivity.net_of(gate, "CLK")
    source, inversions = connectivity.trace(clock_net) if clock_net else (("no net", None, None), 0)
    if source[:2] != ("port", clock_port) or inversions % 2:
        misses.append(f"CLK comes from {describe(source)}{' inverted' if inversions % 2 else ''}, "
                      f"not port {clock_port}")
    return misses, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--macros", type=int, default=20, help="number of fakeram instances expected")
    parser.add_argument("--lef-dir", help="folder of LEF files for the pin directions")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--scan-port", default="scan_en")
    parser.add_argument("--gate-cell", help="the one clock gate cell accepted; without it, any ICG")
    parser.add_argument("--result", help="file for the result line")
    parser.add_argument("--report", help="file for the table of macros")
    arguments = parser.parse_args()

    def finish(line, status, table=()):
        print(line)
        if arguments.report:
            with open(arguments.report, "w") as report:
                report.write("".join(row + "\n" for row in table) + line + "\n")
        if arguments.result:
            with open(arguments.result, "w") as result:
                result.write(line + "\n")
        sys.exit(status)

    try:
        with open(arguments.netlist) as source:
            text = source.read()
        lef = read_lef_directions(arguments.lef_dir) if arguments.lef_dir else {}
        netlist = Netlist(text)
        connectivity = Connectivity(netlist, lef)
    except OSError as error:
        finish(f"FAIL {NAME} cannot read {error.filename}: {error.strerror}", 2)
    except CannotRun as error:
        finish(f"FAIL {NAME} cannot read {arguments.netlist}: {error}", 2)

    macros = sorted(name for name, (cell, _) in netlist.instances.items() if cell.startswith("fakeram"))
    if len(macros) != arguments.macros:
        finish(f"FAIL {NAME} {len(macros)} fakeram instances in {arguments.netlist}, {arguments.macros} expected", 2)

    table = [f"{'macro':<48}  {'gate':<64}  {'gate cell':<18}  {'buffer':<28}  {'enable register':<48}  result"]
    failed = []
    for macro in macros:
        try:
            misses, found = check_macro(connectivity, macro, arguments.clock_port, arguments.scan_port,
                                        arguments.gate_cell)
        except CannotRun as error:
            finish(f"FAIL {NAME} cannot trace {macro}: {error}", 2, table)
        table.append(f"{macro:<48}  {found['gate']:<64}  {found['cell']:<18}  {found['buffer']:<28}  "
                     f"{found['enable']:<48}  {'; '.join(misses) if misses else 'ok'}")
        if misses:
            failed.append((macro, misses[0]))
    for row in table:
        print(row)

    if failed:
        finish(f"FAIL {NAME} {len(failed)} of {len(macros)} macros in {arguments.netlist}, "
               f"first {failed[0][0]}: {failed[0][1]}", 1, table)
    cell = arguments.gate_cell or "any ICG cell"
    finish(f"PASS {NAME} {len(macros)} macros in {arguments.netlist} each clocked by a gate of their own "
           f"({cell}) through one buffer, gate enable and ce_in from the same register, SE from "
           f"{arguments.scan_port}", 0, table)


if __name__ == "__main__":
    main()

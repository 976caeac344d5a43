#!/usr/bin/env python3
"""Clock edges at every SRAM macro against its enabled cycles, from the sign-off run's switching activity."""

import argparse
import math
import re
import sys

NAME = "sram_clock_edges"
ENTRY = re.compile(r'^set "::so::activity\((?P<name>[^"]+)\)" \{(?P<toggles>\S+) (?P<duty>\S+)\}$')
MACRO_PIN = re.compile(r"^(?P<macro>.+\.u_(bank|sram)\.u_macro)\.(?P<pin>.+)$")

# Six significant digits leave at most half a unit in the sixth digit: the edge rate is a ratio of two
# such figures (1e-5 of the ratio at most, which is below 1) and the duty is one figure below 1 (5e-6)
ROUNDING = 1.5e-5


class CannotRun(Exception):
    pass


def read_activity(path):
    """Toggles per second and duty by pin or port name, with brackets and other escapes removed."""
    activity = {}
    applying = 0
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if applying:
                # The file ends in the Tcl that applies the table; no entry may follow it
                if "::so::activity(" in line and line.lstrip().startswith("set "):
                    raise CannotRun(f"line {number}: entry after the applying code")
                applying += 1
                continue
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            if line.startswith("foreach ") and activity:
                applying = 1
                continue
            match = ENTRY.match(line)
            if not match:
                raise CannotRun(f"line {number}: cannot parse '{line[:80]}'")
            name = re.sub(r"\\(.)", r"\1", match.group("name"))
            try:
                toggles = float(match.group("toggles"))
                duty = float(match.group("duty"))
            except ValueError:
                raise CannotRun(f"line {number}: figures '{match.group('toggles')} {match.group('duty')}' "
                                f"are not numbers")
            if not (math.isfinite(toggles) and toggles >= 0 and 0 <= duty <= 1):
                raise CannotRun(f"line {number}: figures {toggles:g} {duty:g} out of range")
            if name in activity:
                raise CannotRun(f"line {number}: {name} appears twice")
            activity[name] = (toggles, duty)
    if not activity:
        raise CannotRun("no activity entry")
    return activity, applying


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("activity", help="activity.tcl of the sign-off power run")
    parser.add_argument("--macros", type=int, default=20, help="number of macro instances expected")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--cycles", type=int, default=41000, help="clock cycles of the simulated workload")
    parser.add_argument("--edge-slack", type=float, default=2.0,
                        help="edges a macro may gain or lose over the run at its start and end")
    parser.add_argument("--block", type=int, default=40, help="cycles a block takes")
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
        activity, applying = read_activity(arguments.activity)
    except OSError as error:
        finish(f"FAIL {NAME} cannot read {arguments.activity}: {error.strerror}", 2)
    except CannotRun as error:
        finish(f"FAIL {NAME} cannot read {arguments.activity}: {error}", 2)

    clock = activity.get(arguments.clock_port)
    if not clock or clock[0] <= 0:
        finish(f"FAIL {NAME} no toggling clock port {arguments.clock_port} in {arguments.activity}", 2)
    macros = {}
    for name in activity:
        match = MACRO_PIN.match(name)
        if match:
            macros.setdefault(match.group("macro"), set()).add(match.group("pin"))
    if len(macros) != arguments.macros:
        finish(f"FAIL {NAME} {len(macros)} macros in {arguments.activity}, {arguments.macros} expected", 2)
    incomplete = [f"{macro} has no {pin}" for macro, pins in sorted(macros.items())
                  for pin in ("clk", "ce_in") if pin not in pins]
    if incomplete:
        finish(f"FAIL {NAME} {incomplete[0]} entry in {arguments.activity}", 2)

    # The enable is registered on the edge before the one it opens, so edges and enabled cycles can
    # differ only at the ends of the run
    tolerance = arguments.edge_slack / arguments.cycles + ROUNDING
    table = [f"Tolerance {tolerance:.3g} edges a cycle: {arguments.edge_slack:g} edges in {arguments.cycles} "
             f"cycles and {ROUNDING:g} for six-digit rounding; clock port {arguments.clock_port} "
             f"{clock[0]:g} toggles/s; {applying} lines of applying code after the table",
             "",
             f"{'macro':<44}  {'edges/cycle':>11}  {'enabled':>9}  {'difference':>10}  "
             f"{'edges/block':>11}  {'enabled/block':>13}  result"]
    misses = []
    for macro in sorted(macros):
        edges = activity[f"{macro}.clk"][0] / clock[0]
        enabled = activity[f"{macro}.ce_in"][1]
        difference = edges - enabled
        ok = abs(difference) <= tolerance
        table.append(f"{macro:<44}  {edges:11.6f}  {enabled:9.6f}  {difference:10.2e}  "
                     f"{edges * arguments.block:11.4f}  {enabled * arguments.block:13.4f}  {'ok' if ok else 'miss'}")
        if not ok:
            misses.append(f"{macro} edges a cycle {edges:.6g}, enabled {enabled:.6g}")
    for row in table:
        print(row)

    if misses:
        finish(f"FAIL {NAME} {len(misses)} of {len(macros)} macros in {arguments.activity} differ in edges and "
               f"enabled cycles, first {misses[0]}, tolerance {tolerance:.3g}", 1, table)
    finish(f"PASS {NAME} {len(macros)} macros in {arguments.activity} see one clock edge per enabled cycle "
           f"within {tolerance:.3g} a cycle", 0, table)


if __name__ == "__main__":
    main()

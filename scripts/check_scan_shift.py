#!/usr/bin/env python3
"""Scan shift check: every chain's length, inversion and end flops against the stitching report."""

import argparse
import os
import re
import shlex
import subprocess
import sys

CHAINS = 16
CELL_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")


def fail(message):
    print(f"FAIL scan_shift {message}")
    sys.exit(1)


def read_report(path):
    chains = {}
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines or lines[0].split()[:4] != ["chain", "flops", "inverting", "first"]:
        fail(f"{path}: no chain table")
    for line in lines[1:]:
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5 or fields[2] not in ("yes", "no"):
            fail(f"{path}: cannot parse '{line}'")
        chains[int(fields[0])] = {
            "flops": int(fields[1]),
            "inverting": fields[2] == "yes",
            "first": fields[3].replace("\\", ""),
            "last": fields[4].replace("\\", ""),
        }
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path}: chains {sorted(chains)} instead of 0 to {CHAINS - 1}")
    return chains


def read_netlist(path):
    """Instances with their master and pin nets, and the top's continuous assignments."""
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    assigns = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("assign "):
            left, right = statement[len("assign "):].split("=", 1)
            assigns[left.strip()] = right.strip()
            continue
        match = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)))
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    return instances, assigns


def trace_chains(instances, assigns):
    """Follow SI from each scan_in bit, through QN and any buffers or inverters, to scan_out."""
    drivers = {}
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("QN", "Y", "Q"):
                drivers[net] = (name, master, pin)
            else:
                loads.setdefault(net, []).append((name, master, pin))
    outputs = {}
    for left, right in assigns.items():
        match = re.match(r"scan_out\[(\d+)\]$", left)
        if match:
            outputs[right] = int(match.group(1))
    # In a routed netlist the port buffer drives the port's own net
    for chain in range(CHAINS):
        outputs.setdefault(f"scan_out[{chain}]", chain)

    def next_link(net):
        """The next scan input or scan output past a net, through buffers and inverters, with the
        inverters passed; functional loads on the way are left aside."""
        queue = [(net, 0)]
        seen = set()
        found = []
        while queue:
            net, inverted = queue.pop(0)
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                found.append(("port", outputs[net], inverted))
                continue
            for name, master, pin in loads.get(net, []):
                if pin == "SI":
                    found.append(("flop", name, inverted))
                elif re.match(r"(BUF|INV|HB|CKINV)", master) and pin == "A":
                    queue.append((instances[name][1]["Y"], inverted + bool(re.match(r"(INV|CKINV)", master))))
        return found

    chains = {}
    for chain in range(CHAINS):
        order = []
        inversions = 0
        net = f"scan_in[{chain}]"
        while True:
            found = next_link(net)
            if len(found) != 1:
                fail(f"chain {chain} cannot be followed past net {net} after {len(order)} flops")
            kind, target, inverted = found[0]
            inversions += inverted
            if kind == "port":
                if target != chain:
                    fail(f"chain {chain} leaves at scan_out[{target}]")
                break
            order.append(target)
            inversions += 1
            net = instances[target][1]["QN"]
            if len(order) > 100000:
                fail(f"chain {chain} loops")
        chains[chain] = {"order": order, "inverting": inversions % 2 == 1}
    return chains


def write_cell_models(kit_dir, instances, path):
    """Kit models for the masters used, renamed for each threshold voltage, each primitive once."""
    wanted = {}
    for master, _ in instances.values():
        match = CELL_SUFFIX.match(master)
        if match:
            wanted.setdefault(match.group(1), set()).add(match.group(2))
    modules = {}
    primitives = {}
    for file_name in sorted(os.listdir(kit_dir)):
        if not file_name.startswith("asap7sc7p5t_") or not file_name.endswith(".v"):
            continue
        with open(os.path.join(kit_dir, file_name)) as source:
            text = source.read()
        for kind, name, body in re.findall(r"^(module|primitive)\s+(\w+)(.*?)^end\1\b", text, re.S | re.M):
            if kind == "primitive":
                primitives.setdefault(name, f"primitive {name}{body}endprimitive\n")
            else:
                modules.setdefault(name, body)
    # The RVT ICGx1 and the macros come from the project's own models, and an ICGx1 of another Vt takes
    # the kit's model; taps, fill and decap have no function and get empty modules
    physical = {base for base in wanted if re.match(r"(TAPCELL|FILLER|DECAP)", base)}
    if "ICGx1" in wanted:
        wanted["ICGx1"].discard("R")
    skipped = {base for base, suffixes in wanted.items() if not suffixes} | physical
    missing = []
    with open(path, "w") as models:
        models.write("// Generated by scripts/check_scan_shift.py from the kit's cell models\n")
        models.write("`timescale 1ns/10ps\n")
        models.write("".join(primitives.values()))
        for base, suffixes in sorted(wanted.items()):
            if base in skipped:
                continue
            body = modules.get(f"{base}_ASAP7_75t_R")
            if body is None:
                missing.append(base)
                continue
            for suffix in sorted(suffixes):
                models.write(f"module {base}_ASAP7_75t_{suffix}{body}endmodule\n")
        for base in sorted(physical):
            for suffix in sorted(wanted[base]):
                models.write(f"module {base}_ASAP7_75t_{suffix};\nendmodule\n")
    if missing:
        fail(f"no kit model for {', '.join(missing)}")


def measure(trace_path, chains):
    """Delay in edges and inversion at which each scan_out bit repeats its scan_in bit."""
    inputs = []
    outputs = []
    with open(trace_path) as trace:
        for line in trace:
            fields = line.split()
            if len(fields) != 3 or len(fields[1]) != CHAINS or len(fields[2]) != CHAINS:
                fail(f"{trace_path}: cannot parse '{line.strip()}'")
            inputs.append(fields[1][::-1])
            outputs.append(fields[2][::-1])
    results = {}
    for chain in range(CHAINS):
        pattern_in = [bits[chain] for bits in inputs]
        pattern_out = [bits[chain] for bits in outputs]
        found = []
        for delay in range(1, len(pattern_in) - 64):
            compared = list(zip(pattern_in[:len(pattern_in) - delay], pattern_out[delay:]))
            if any(bit_out not in "01" for _, bit_out in compared):
                continue
            if all(bit_in == bit_out for bit_in, bit_out in compared):
                found.append((delay, False))
            elif all(bit_in != bit_out for bit_in, bit_out in compared):
                found.append((delay, True))
        results[chain] = found
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="stitching report, scan_chains.txt")
    parser.add_argument("--kit-models", required=True, help="the kit's verilog/stdcell folder")
    parser.add_argument("--models", nargs="+", required=True, help="macro and clock gate models")
    parser.add_argument("--harness", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True,
                        help="command with {files} (a file list), {top} and {trace}")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--result", help="file for the result line")
    arguments = parser.parse_args()

    for path in [arguments.netlist, arguments.chains, arguments.harness] + arguments.models:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    expected = read_report(arguments.chains)
    instances, assigns = read_netlist(arguments.netlist)
    traced = trace_chains(instances, assigns)

    os.makedirs(arguments.work, exist_ok=True)
    cells = os.path.join(arguments.work, "cells.v")
    write_cell_models(arguments.kit_models, instances, cells)
    longest = max(chain["flops"] for chain in expected.values())
    file_list = os.path.join(arguments.work, "files.f")
    with open(file_list, "w") as files:
        for path in [cells] + arguments.models + [arguments.netlist, arguments.harness]:
            files.write(os.path.abspath(path) + "\n")
    trace = os.path.abspath(os.path.join(arguments.work, "scan_trace.txt"))
    if os.path.exists(trace):
        os.remove(trace)
    command = arguments.simulator.format(files=os.path.abspath(file_list), top="scan_shift_tb",
                                         trace=trace) + f" +cycles={2 * longest + 200}"
    log_path = os.path.join(arguments.work, "simulation.log")
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT,
                                    cwd=arguments.work, timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"simulation timed out after {arguments.timeout} s")
    except FileNotFoundError as error:
        fail(f"simulator missing: {error}")
    if status != 0 or not os.path.isfile(trace):
        fail(f"simulation exited {status}, see {log_path}")
    measured = measure(trace, expected)

    misses = []
    for chain in range(CHAINS):
        want = expected[chain]
        found = traced[chain]
        if len(found["order"]) != want["flops"]:
            misses.append(f"chain {chain} has {len(found['order'])} flops in the netlist, report {want['flops']}")
        if found["order"] and (found["order"][0] != want["first"] or found["order"][-1] != want["last"]):
            misses.append(f"chain {chain} runs {found['order'][0]} to {found['order'][-1]} in the netlist")
        if found["inverting"] != want["inverting"]:
            misses.append(f"chain {chain} inversion {found['inverting']} in the netlist")
        shifts = measured[chain]
        if shifts != [(want["flops"], want["inverting"])]:
            seen = ", ".join(f"{delay}{' inverted' if inverted else ''}" for delay, inverted in shifts) or "none"
            misses.append(f"chain {chain} shifts out after {seen}, report {want['flops']}"
                          f"{' inverted' if want['inverting'] else ''}")
        print(f"chain {chain:2d}: {want['flops']} flops, simulated "
              f"{', '.join(str(delay) for delay, _ in shifts) or 'none'}, "
              f"{'inverting' if want['inverting'] else 'not inverting'}")

    # Every flop must shift, but for the spare flops, whose clock is tied
    stitched = set(name for chain in traced.values() for name in chain["order"])
    flops = [name for name, (master, _) in instances.items()
             if master.startswith(("DFF", "SDF", "DHL", "DLL")) and not name.startswith("spare_")]
    outside = [name for name in flops if name not in stitched]
    if outside:
        misses.append(f"{len(outside)} of {len(flops)} flops are in no chain, for example {outside[0]}")

    lengths = [chain["flops"] for chain in expected.values()]
    if misses:
        for miss in misses:
            print(miss)
        line = f"FAIL scan_shift {len(misses)} misses, first: {misses[0]}"
    else:
        line = (f"PASS scan_shift {CHAINS} chains of {min(lengths)} to {max(lengths)} flops ({len(flops)} in all) "
                f"shift at 100 MHz with the reported length, end flops and inversion")
    print(line)
    if arguments.result:
        with open(arguments.result, "w") as result:
            result.write(line + "\n")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()

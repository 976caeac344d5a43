#!/usr/bin/env python3
"""deliberate test bug: one SRAM clock gate removed from a gated routed netlist (the derivative's unless another is named) and its macro's clock buffer fed from a neighbouring macro's gate."""

import re
import sys
from pathlib import Path

NETLIST = Path(sys.argv[1] if len(sys.argv) > 1 else "build/echidna_me_m16/final.v")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);[ \t]*\n?", re.S | re.M)

text = NETLIST.read_text()
gates = []
buffers = {}
for match in INSTANCE.finditer(text):
    pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)))
    if match.group(1).startswith("ICG") and ".g_clock_gate.u_clock_gate.u_icg" in match.group(2):
        gates.append({"name": match.group(2), "output": pins.get("GCLK"), "span": match.span()})
    elif match.group(1).startswith("BUF") and "A" in pins:
        buffers.setdefault(pins["A"], []).append({"name": match.group(2), "span": match.span(3)})
if len(gates) < 2:
    sys.exit(f"fewer than two SRAM clock gates in {NETLIST}")

# The second gate goes and its buffer takes the first gate's output.
# An escaped net name ends at white space, so a space is kept before the parenthesis.
kept, removed = gates[0], gates[1]
fed = buffers.get(removed["output"], [])
if len(fed) != 1:
    sys.exit(f"{len(fed)} buffers on the output of {removed['name']}, one expected")
buffer = fed[0]
new = kept["output"] + " " if kept["output"].startswith("\\") else kept["output"]
edits = [(buffer["span"], lambda body: re.subn(rf"\.A\(\s*{re.escape(removed['output'])}\s*\)",
                                               lambda _: f".A({new})", body)),
         (removed["span"], lambda body: ("", 1))]
for (start, end), edit in sorted(edits, key=lambda item: item[0][0], reverse=True):
    body, count = edit(text[start:end])
    if count != 1:
        sys.exit(f"cannot rewire {buffer['name']}")
    text = text[:start] + body + text[end:]
NETLIST.write_text(text)
print(f"{removed['name']} removed; {buffer['name']} now follows {kept['name']} in {NETLIST}")

#!/usr/bin/env python3
"""deliberate test bug: one SRAM clock gate's enable tied high in a gated routed netlist (the derivative's unless another is named), so its macro sees every clock edge."""

import re
import sys
from pathlib import Path

NETLIST = Path(sys.argv[1] if len(sys.argv) > 1 else "build/echidna_me_m16/final.v")

text = NETLIST.read_text()
gate = re.search(r"^\s*ICG\w+\s+(\\\S+\.g_clock_gate\.u_clock_gate\.u_icg)\s*\((.*?)\);", text, re.S | re.M)
if not gate:
    sys.exit(f"no SRAM clock gate in {NETLIST}")

start, end = gate.span(2)
body, count = re.subn(r"\.ENA\((\\\S+\s|[^()\s]+)\s*\)", ".ENA(1'b1)", text[start:end])
if count != 1:
    sys.exit(f"cannot tie the enable of {gate.group(1)}")
NETLIST.write_text(text[:start] + body + text[end:])
print(f"enable of {gate.group(1)} tied to 1'b1 in {NETLIST}")

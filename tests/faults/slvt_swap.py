#!/usr/bin/env python3
"""deliberate test bug: every logic cell of the placed netlist swapped to SLVT, as a blanket timing fix would."""

import re
import sys
from pathlib import Path

NETLIST = Path("build/echidna_me/placed.v")

# Flops, clock gates and physical cells keep their threshold voltage
KEPT = ("SDF", "DFF", "DHL", "DLL", "ICG", "TAPCELL", "FILLER", "DECAP")

swapped = 0


def swap(match):
    global swapped
    if match.group(2).startswith(KEPT):
        return match.group(0)
    swapped += 1
    return f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(4)}"


text = NETLIST.read_text()
text = re.sub(r"^(\s*)(\w+)_ASAP7_75t_(R|L)(\s+\\?\S+\s*\()", swap, text, flags=re.M)
if swapped == 0:
    sys.exit(f"no logic cell found in {NETLIST}")
NETLIST.write_text(text)
print(f"{swapped} logic cells of {NETLIST} swapped to SLVT")

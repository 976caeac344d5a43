#!/usr/bin/env python3
"""Damage the hand-off abstract for the fault check: block the notch again on M5."""
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/handoff/echidna_me.lef"
text = open(path).read()
if "\n  OBS\n" not in text:
    sys.exit(f"{path}: no OBS section")
text = text.replace("\n  OBS\n", "\n  OBS\n    LAYER M5 ;\n      RECT 216.2 90.2 360 240 ;\n", 1)
open(path, "w").write(text)
print(f"{path}: notch blocked on M5")

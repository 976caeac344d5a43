#!/usr/bin/env python3
"""deliberate test bug: a free spare inverter's output joined to the scan enable net in the final DEF, where it would fight the port's drive."""

import re
import sys
from pathlib import Path

DEF = Path("build/echidna_me/final.def")
SPARE = "spare_03_inv1"

text = DEF.read_text()
text, count = re.subn(r"^(\s*- scan_en \( PIN scan_en \))", rf"\1 ( {SPARE} Y )", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"no scan_en net in {DEF}")
DEF.write_text(text)
print(f"{SPARE}/Y joined to scan_en in {DEF}")

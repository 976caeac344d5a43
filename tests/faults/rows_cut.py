#!/usr/bin/env python3
"""deliberate test bug: the top third of the core's rows dropped from the placed DEF, so the same cells crowd a smaller core."""

import re
import sys
from pathlib import Path

DEF = Path("build/echidna_me/6_place_detail.def")

text = DEF.read_text()
rows = re.findall(r"^ROW\s+\S+\s+\S+\s+-?\d+\s+(-?\d+)\s", text, re.M)
if not rows:
    sys.exit(f"no ROW in {DEF}")
cut = min(map(int, rows)) + 2 * (max(map(int, rows)) - min(map(int, rows))) // 3
text, count = re.subn(rf"^ROW\s+\S+\s+\S+\s+-?\d+\s+(-?\d+)\s[^\n]*\n",
                      lambda match: "" if int(match.group(1)) > cut else match.group(0), text, flags=re.M)
DEF.write_text(text)
print(f"rows above y {cut} dropped from {DEF}")

#!/usr/bin/env python3
"""deliberate test bug: the clock pin moved back into the channel between next-frame banks 4 and 5 on the south edge."""

import re
import sys
from pathlib import Path

DEF = Path("build/echidna_me/6_place_detail.def")
# On M5 at x 140.688 um, in the middle of the 132.72 to 148.74 um channel, in DEF units of 1 nm
PIN = ("- clk + NET clk + DIRECTION INPUT + USE SIGNAL\n      + PORT\n        + LAYER M5 ( -12 -200 ) ( 12 200 )\n"
       "        + FIXED ( 140688 200 ) N ;")

text = DEF.read_text()
text, count = re.subn(r"- clk \+ NET clk \+ DIRECTION INPUT.*?;", PIN, text, count=1, flags=re.S)
if count != 1:
    sys.exit(f"no clk pin in {DEF}")
DEF.write_text(text)
print(f"clk moved into the channel of banks 4 and 5 in {DEF}")

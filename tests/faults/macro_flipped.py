#!/usr/bin/env python3
"""deliberate test bug: a next-frame bank placed unmirrored in the placed DEF, so its pins face away from its channel."""

import re
import sys
from pathlib import Path

DEF = Path("build/echidna_me/6_place_detail.def")
BANK = r"u_window_next.g_bank\[2\].u_bank.u_macro"

text = DEF.read_text()
text, count = re.subn(rf"^(\s*-\s+{re.escape(BANK)}\s+fakeram_256x128\s+\+\s+FIXED\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)FN(\s*;)",
                      r"\1N\2", text, flags=re.M)
if count != 1:
    sys.exit(f"{BANK} is not placed FN in {DEF}")
DEF.write_text(text)
print(f"{BANK} turned from FN to N in {DEF}")

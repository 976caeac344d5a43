#!/usr/bin/env python3
"""deliberate test bug: one scan link of the placed netlist cut, so its chain skips a flop."""

import re
import sys
from pathlib import Path

NETLIST = Path("build/echidna_me/placed.v")

text = NETLIST.read_text()
flops = []
for match in re.finditer(r"^\s*(SDF\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
    pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)))
    flops.append({"name": match.group(2), "pins": pins, "span": match.span(3)})

driver = {flop["pins"]["QN"]: flop for flop in flops if "QN" in flop["pins"]}
scan_loads = {}
for flop in flops:
    scan_loads.setdefault(flop["pins"].get("SI"), []).append(flop)

# The first flop whose scan input comes straight from one flop and whose output goes straight to one other
for middle in flops:
    before = driver.get(middle["pins"].get("SI"))
    after = scan_loads.get(middle["pins"].get("QN"), [])
    if before and len(scan_loads[middle["pins"]["SI"]]) == 1 and len(after) == 1:
        after = after[0]
        break
else:
    sys.exit(f"no flop with single scan links on both sides in {NETLIST}")

# The middle flop's scan input is tied low and the flop after it takes the link from the flop before it.
# An escaped net name ends at white space, so a space is kept before the parenthesis.
edits = [(middle, middle["pins"]["SI"], "1'b0"), (after, middle["pins"]["QN"], before["pins"]["QN"])]
for flop, old, new in sorted(edits, key=lambda edit: edit[0]["span"][0], reverse=True):
    start, end = flop["span"]
    new = new + " " if new.startswith("\\") else new
    body, count = re.subn(rf"\.SI\(\s*{re.escape(old)}\s*\)", lambda _: f".SI({new})", text[start:end])
    if count != 1:
        sys.exit(f"cannot rewire the scan input of {flop['name']}")
    text = text[:start] + body + text[end:]
NETLIST.write_text(text)
print(f"scan input of {middle['name']} tied low; {after['name']} now follows {before['name']}")

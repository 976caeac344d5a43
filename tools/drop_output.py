#!/usr/bin/env python3
"""Copy a flat netlist with one output port of the top turned into an inner wire."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--port", required=True)
parser.add_argument("netlist")
parser.add_argument("copy")
args = parser.parse_args()

text = open(args.netlist).read()
name = re.escape(args.port)

# Port list of the top
header = re.compile(r"(\bmodule\s+" + re.escape(args.top) + r"\s*\()(.*?)(\)\s*;)", re.S)
found = header.search(text)
if not found:
    sys.exit(f"no module {args.top} in {args.netlist}")
ports = [port.strip() for port in found.group(2).split(",")]
kept = [port for port in ports if port != args.port]
if len(kept) != len(ports) - 1:
    sys.exit(f"{args.top} has no port {args.port}")
text = text[:found.start(2)] + ",\n    ".join(kept) + text[found.end(2):]

# Its declaration becomes a wire
declaration = re.compile(r"\boutput\s+(\[[^\]]+\]\s*)?" + name + r"\s*;")
text, count = declaration.subn(lambda match: "wire " + (match.group(1) or "") + args.port + ";", text, count=1)
if count != 1:
    sys.exit(f"no output declaration of {args.port} in {args.netlist}")

open(args.copy, "w").write(text)

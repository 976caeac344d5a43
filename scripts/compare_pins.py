#!/usr/bin/env python3
"""Outline and pins of two layouts or two abstracts: equal, in the same order."""

import argparse
import re
import sys
from pathlib import Path


def read_def(path):
    text = Path(path).read_text()
    die = re.search(r"^DIEAREA[^;]*;", text, re.M)
    start = text.find("\nPINS ")
    end = text.find("\nEND PINS")
    if not die or start < 0 or end < 0:
        sys.exit(f"FAIL pins {path}: no DIEAREA or PINS section")
    pins = {}
    for entry in re.split(r"\n\s*- ", text[start:end])[1:]:
        name = entry.split()[0]
        pins[name] = " ".join(re.sub(r"\+ NET \S+", "", entry).split())
    return " ".join(die.group(0).split()), pins, ""


def read_lef(path):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE [^;]*;", text, re.M)
    if not size:
        sys.exit(f"FAIL pins {path}: no SIZE")
    pins = {match.group(1): " ".join(match.group(2).split())
            for match in re.finditer(r"\n  PIN (\S+)(.*?)\n  END \1", text, re.S)}
    obstructions = text.find("\n  OBS")
    outline = " ".join(text[obstructions:].split()) if obstructions >= 0 else ""
    return " ".join(size.group(0).split()), pins, outline


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("other")
    parser.add_argument("--result", help="file for the result line")
    arguments = parser.parse_args()

    read = read_lef if arguments.reference.endswith(".lef") else read_def
    reference = read(arguments.reference)
    other = read(arguments.other)
    if not reference[1]:
        sys.exit(f"FAIL pins {arguments.reference}: no pins")

    problems = []
    if reference[0] != other[0]:
        problems.append(f"outline {reference[0]} against {other[0]}")
    if reference[2] != other[2]:
        problems.append("obstructions differ")
    missing = sorted(set(reference[1]) ^ set(other[1]))
    if missing:
        problems.append(f"{len(missing)} pins in one only, such as {missing[0]}")
    moved = [name for name in reference[1] if name in other[1] and reference[1][name] != other[1][name]]
    if moved:
        problems.append(f"{len(moved)} pins differ, such as {moved[0]}")
    if not missing and list(reference[1]) != list(other[1]):
        problems.append("pin order differs")

    if problems:
        line = f"FAIL pins {arguments.other} against {arguments.reference}: " + "; ".join(problems)
    else:
        line = f"PASS pins {len(reference[1])} pins and the outline equal, in the same order"
    print(line)
    if arguments.result:
        Path(arguments.result).write_text(line + "\n")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

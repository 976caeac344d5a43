#!/usr/bin/env python3
"""Compare two GDS files record by record, leaving out only the time stamps.

A GDS stream dates its library (BGNLIB) and each structure (BGNSTR) with two
times of six 16-bit fields. Every other byte of both files must be equal: the
record sequence, every record's type and data. Exit 0 if so, 1 on the first
difference (printed with its record number), 2 on a file that cannot be read.
Used to show that a rebuilt layout is the one released.
"""
import argparse
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
DATED = {BGNLIB, BGNSTR}


def records(path):
    """Yield (type, data) for each record; stop at ENDLIB."""
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        yield kind, data[offset + 4:offset + length]
        offset += length
        if kind == 0x0400:  # ENDLIB
            return
    raise ValueError(f"{path}: no ENDLIB record")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    try:
        first = list(records(args.first))
        second = list(records(args.second))
    except (OSError, ValueError) as error:
        print(f"compare_gds: {error}")
        return 2
    for number, (a, b) in enumerate(zip(first, second)):
        kind_a, data_a = a
        kind_b, data_b = b
        if kind_a != kind_b:
            print(f"record {number}: type 0x{kind_a:04x} against 0x{kind_b:04x}")
            return 1
        if kind_a in DATED:
            if len(data_a) != 24 or len(data_b) != 24:
                print(f"record {number}: dated record of {len(data_a)} and {len(data_b)} bytes, expected 24")
                return 1
            continue
        if data_a != data_b:
            print(f"record {number} (type 0x{kind_a:04x}) differs")
            return 1
    if len(first) != len(second):
        print(f"{len(first)} records against {len(second)}")
        return 1
    dated = sum(1 for kind, _ in first if kind in DATED)
    print(f"same: {len(first)} records, {dated} time stamps left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())

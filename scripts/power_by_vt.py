#!/usr/bin/env python3
"""Power of a sign-off run by threshold voltage: internal, switching and leakage in mW.

Reads the per-instance table that the sign-off command's power check writes
(OUT/power/instances.tsv) and sums it by the cell's threshold flavour (the
_ASAP7_75t_R, _L or _SL suffix; macros and other cells apart). Fails (exit 1)
on a missing file, a missing column or a line that does not parse.
"""
import argparse
import csv
import re
import sys

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")


def flavour(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    if match:
        return {"R": "RVT", "L": "LVT", "SL": "SLVT"}[match.group(1)]
    if cell.startswith("fakeram"):
        return "SRAM"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table", help="OUT/power/instances.tsv of a sign-off run")
    args = parser.parse_args()
    sums = {}
    counts = {}
    try:
        with open(args.table, newline="") as stream:
            reader = csv.DictReader(stream, delimiter="\t")
            missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
            if missing:
                print(f"FAIL power_by_vt {args.table}: no column {', '.join(missing)}")
                return 1
            for number, row in enumerate(reader, start=2):
                try:
                    values = [float(row[column]) for column in COLUMNS[2:]]
                except (TypeError, ValueError):
                    print(f"FAIL power_by_vt {args.table} line {number} does not parse")
                    return 1
                key = flavour(row["cell"])
                if values[3] == 0.0 and key in ("RVT", "LVT", "SLVT") and re.match(r"(FILLER|DECAP|TAPCELL)", row["cell"]):
                    continue
                total = sums.setdefault(key, [0.0, 0.0, 0.0, 0.0])
                for index, value in enumerate(values):
                    total[index] += value
                counts[key] = counts.get(key, 0) + 1
    except OSError as error:
        print(f"FAIL power_by_vt {error}")
        return 1
    print(f"{'group':8s} {'cells':>7s} {'internal_mW':>12s} {'switching_mW':>13s} {'leakage_mW':>11s} {'total_mW':>9s}")
    grand = [0.0, 0.0, 0.0, 0.0]
    for key in ("RVT", "LVT", "SLVT", "SRAM", "other"):
        if key not in sums:
            continue
        values = sums[key]
        grand = [a + b for a, b in zip(grand, values)]
        print(f"{key:8s} {counts[key]:7d} " + " ".join(f"{value * 1e3:{width}.3f}" for value, width in zip(values, (12, 13, 11, 9))))
    print(f"{'all':8s} {sum(counts.values()):7d} " + " ".join(f"{value * 1e3:{width}.3f}" for value, width in zip(grand, (12, 13, 11, 9))))
    return 0


if __name__ == "__main__":
    sys.exit(main())

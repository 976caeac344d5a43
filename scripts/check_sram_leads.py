#!/usr/bin/env python3
"""Routed lead of every SRAM at SS against the layout's band and its list of accepted misses."""

import argparse
import math
import re
import sys

NAME = "sram_leads"
SECTION = ["macro", "clock", "drivers", "lead", "slew"]
MACRO = re.compile(r"^u_\S+\.u_macro$")


class CannotRun(Exception):
    pass


def routed_leads(path):
    leads = {}
    section = False
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if fields == SECTION:
                if section:
                    raise CannotRun(f"{path}: two macro tables")
                section = True
                continue
            if not section:
                continue
            if not fields:
                break
            if len(fields) != 5 or not MACRO.match(fields[0]):
                raise CannotRun(f"{path}: cannot read '{line.rstrip()}'")
            try:
                lead = float(fields[3])
            except ValueError:
                raise CannotRun(f"{path}: cannot read '{line.rstrip()}'") from None
            if not math.isfinite(lead):
                raise CannotRun(f"{path}: lead {fields[3]} of {fields[0]}")
            if fields[0] in leads:
                raise CannotRun(f"{path}: {fields[0]} appears twice")
            leads[fields[0]] = lead
    if not section:
        raise CannotRun(f"{path}: no table headed '{' '.join(SECTION)}'")
    return leads


def accepted_misses(path, layout):
    """Rows of a list of accepted misses, which must name the layout that it belongs to."""
    misses = {}
    owner = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "layout" and len(fields) == 2 and owner is None:
                owner = fields[1]
                continue
            try:
                if len(fields) != 2 or not MACRO.match(fields[0]):
                    raise ValueError
                figure = float(fields[1])
            except ValueError:
                raise CannotRun(f"{path} line {number}: cannot read '{line.rstrip()}'") from None
            if fields[0] in misses:
                raise CannotRun(f"{path}: {fields[0]} is listed twice")
            misses[fields[0]] = figure
    if owner is None:
        raise CannotRun(f"{path}: no 'layout' line naming the layout that the list belongs to")
    if owner != layout:
        raise CannotRun(f"{path} is the list of layout {owner}, not of {layout}")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="final clock report at SS (clock_final_slow.rpt)")
    parser.add_argument("--layout", required=True, help="the layout that the report comes from")
    parser.add_argument("--aim", type=float, required=True, help="the lead aimed at (ps)")
    parser.add_argument("--band", type=float, help="largest distance from the aim (ps); without it, report only")
    parser.add_argument("--misses", help="the layout's list of accepted misses")
    parser.add_argument("--require-band", action="store_true", help="fail where no band is given")
    parser.add_argument("--macros", type=int, default=20)
    parser.add_argument("--result", help="file for the result line")
    parser.add_argument("--table", help="file for the table of macros")
    arguments = parser.parse_args()

    def finish(line, status, table=()):
        for row in table:
            print(row)
        print(line)
        if arguments.table:
            with open(arguments.table, "w") as stream:
                stream.write("".join(row + "\n" for row in table) + line + "\n")
        if arguments.result:
            with open(arguments.result, "w") as stream:
                stream.write(line + "\n")
        sys.exit(status)

    where = f"layout {arguments.layout}"
    try:
        if arguments.require_band and arguments.band is None:
            raise CannotRun("no band is given, and this layout's leads must lie in one")
        if arguments.band is not None and not arguments.misses:
            raise CannotRun(f"a band of {arguments.band:g} ps is given without the layout's list of accepted misses")
        if arguments.misses and arguments.band is None:
            raise CannotRun("a list of accepted misses is given without a band")
        leads = routed_leads(arguments.report)
        misses = accepted_misses(arguments.misses, arguments.layout) if arguments.misses else {}
    except OSError as error:
        finish(f"FAIL {NAME} {where}: cannot read {error.filename}: {error.strerror}", 2)
    except CannotRun as error:
        finish(f"FAIL {NAME} {where}: {error}", 2)

    if len(leads) != arguments.macros:
        finish(f"FAIL {NAME} {where}: {len(leads)} macros in {arguments.report}, {arguments.macros} expected", 2)
    unknown = sorted(set(misses) - set(leads))
    if unknown:
        finish(f"FAIL {NAME} {where}: {arguments.misses} lists {unknown[0]}, which the report does not hold", 2)
    inside = sorted(macro for macro, figure in misses.items() if abs(figure - arguments.aim) <= arguments.band)
    if inside:
        finish(f"FAIL {NAME} {where}: {arguments.misses} lists {inside[0]} at {misses[inside[0]]:.1f} ps, "
               f"which is inside the band", 2)

    # Figures are read to 0.1 ps, so distances are compared at that resolution
    def distance(lead):
        return round(abs(lead - arguments.aim), 1)

    table = [f"{'macro':<48}  {'lead':>6}  {'off':>6}  {'listed':>6}  result"]
    failed = []
    held = []
    recovered = []
    for macro in sorted(leads):
        lead = leads[macro]
        listed = misses.get(macro)
        if arguments.band is None:
            result = "report only"
        elif distance(lead) <= arguments.band:
            result = "ok"
            if listed is not None:
                result = "ok, listed but now inside the band"
                recovered.append(macro)
        elif listed is None:
            result = "outside the band and not listed"
            failed.append((distance(lead), macro, f"{lead:.1f} ps, outside the band and not listed"))
        elif distance(lead) > distance(listed):
            result = "worse than listed"
            failed.append((distance(lead) - distance(listed), macro,
                           f"{lead:.1f} ps, further from {arguments.aim:g} ps than its listed {listed:.1f}"))
        else:
            result = "accepted miss"
            held.append(macro)
        table.append(f"{macro:<48}  {lead:6.1f}  {lead - arguments.aim:+6.1f}  "
                     f"{'-' if listed is None else f'{listed:.1f}':>6}  {result}")

    spread = f"leads {min(leads.values()):.1f} to {max(leads.values()):.1f} ps"
    if arguments.band is None:
        finish(f"PASS {NAME} {where}: {len(leads)} macros at SS, {spread}, reported only "
               f"(no band set for this layout)", 0, table)
    if failed:
        _, macro, miss = max(failed)
        finish(f"FAIL {NAME} {where}: {len(failed)} of {len(leads)} macros outside {arguments.aim:g} ps within "
               f"{arguments.band:g} ps, worst {macro} at {miss}", 1, table)
    notes = [f"{len(held)} accepted miss{'' if len(held) == 1 else 'es'} as listed"]
    if recovered:
        notes.append(f"{len(recovered)} listed now inside the band")
    finish(f"PASS {NAME} {where}: {len(leads) - len(held)} of {len(leads)} macros at SS within {arguments.band:g} ps "
           f"of {arguments.aim:g} ps, {', '.join(notes)}; {spread}", 0, table)


if __name__ == "__main__":
    main()

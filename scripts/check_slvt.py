#!/usr/bin/env python3
"""SLVT share of a switch tile netlist or DEF."""

import argparse
import re
import sys

CELL = re.compile(r"^\S+_ASAP7_75t_(R|L|SL)$")
# Taps, fill and decap carry no logic and stay out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_from_def(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise ValueError(f"COMPONENTS declares {section.group(1)} cells, {len(masters)} read")
    return masters


def masters_from_netlist(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    masters = []
    for statement in text.split(";"):
        statement = statement.strip()
        word = statement.split(None, 1)[0] if statement else ""
        if word in ("", "module", "input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\(", statement)
        if not match:
            raise ValueError(f"unparsed statement: {statement[:80]}")
        masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="a .def or .v file")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    print(f"reading {arguments.design}")
    try:
        text = open(arguments.design).read()
        if arguments.design.endswith(".def"):
            masters = masters_from_def(text)
        else:
            masters = masters_from_netlist(text)
    except (OSError, ValueError) as error:
        print(f"SLVT check FAIL: {error}")
        return 1

    counts = {"R": 0, "L": 0, "SL": 0}
    other = 0
    for master in masters:
        match = CELL.match(master)
        if match and not PHYSICAL.match(master):
            counts[match.group(1)] += 1
        elif not match:
            other += 1
    total = sum(counts.values())
    if total == 0:
        print("SLVT check FAIL: no standard cells found")
        return 1

    share = 100.0 * counts["SL"] / total
    print(f"  {total} logic cells: {counts['R']} RVT, {counts['L']} LVT, {counts['SL']} SLVT; "
          f"{len(masters) - total - other} taps and fill and {other} macros left out")
    if share > arguments.limit:
        print(f"SLVT check FAIL: {share:.1f}% SLVT, above {arguments.limit:g}%")
        return 1
    print(f"SLVT check PASS: {share:.1f}% SLVT, limit {arguments.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())

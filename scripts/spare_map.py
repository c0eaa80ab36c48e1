#!/usr/bin/env python3
# Spare cell map of a routed layout

"""Lists every spare cell of a DEF with its master, place and use.

A cell that a stepping uses is given the net it drives, from the ECO's list
of spare gates, or the register that a flop holds.
"""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--used", help="the ECO's list of spare gates: cell, master, net or register, change")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read what the change used
    used = {}
    if args.used:
        with open(args.used) as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.split()
                if len(fields) != 5 or fields[3] != "change":
                    sys.exit(f"spare_map: unparsed line in {args.used}: {line.strip()}")
                used[fields[0]] = fields[2]

    # Read the units and the components
    units = None
    rows = []
    with open(args.def_file) as handle:
        in_components = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = COMPONENT.match(line)
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                plain = name.replace("\\", "")
                if not plain.startswith("spare_"):
                    continue
                spare = plain
                use = used.get(spare, "free")
                rows.append((spare, master, int(x) / units, int(y) / units, orient, use))
    if units is None or not rows:
        sys.exit(f"spare_map: no units or no spare cells in {args.def_file}")

    with open(args.output, "w") as handle:
        handle.write("cell,master,x_um,y_um,orient,use\n")
        for row in sorted(rows, key=lambda row: (int(row[0].split("_")[1]), row[0])):
            handle.write(f"{row[0]},{row[1]},{row[2]:.3f},{row[3]:.3f},{row[4]},{row[5]}\n")
    print(f"spare_map: {len(rows)} spare cells, {sum(1 for row in rows if row[5] != 'free')} in use, to {args.output}")


if __name__ == "__main__":
    main()

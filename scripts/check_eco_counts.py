#!/usr/bin/env python3
"""Gate and flop count of each metal-only change against its spare cell map and DEF, and its cells against the base."""

import argparse
import re
import sys

from check_floorplan import read_def
from check_spares import ROLES, SPARE

LIMITS = {"1": (30, 0), "2": (30, 1), "3": (30, 1)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", required=True, help="spare_map.txt of the change")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the changed stepping")
    parser.add_argument("--base", help="DEF of the stepping it starts from, to which every cell must stand as it was")
    arguments = parser.parse_args()

    # Count the map's gates and flops by change
    print(f"reading {arguments.map}")
    gates = {change: [] for change in LIMITS}
    flops = {change: [] for change in LIMITS}
    failures = []
    try:
        lines = open(arguments.map).read().splitlines()
    except OSError as error:
        print(f"change count FAIL: cannot read the map: {error}")
        return 1
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5 or fields[3] != "change" or fields[4] not in LIMITS:
            print(f"change count FAIL: unparsed line: {line.strip()}")
            return 1
        cell, master, _, _, change = fields
        match = SPARE.match(cell)
        if not match or not master.startswith(ROLES.get(match.group(2), ("?",))[0]):
            failures.append(f"{cell} ({master}) is not a spare cell of its kind")
        (flops if match and match.group(2) == "flop" else gates)[change].append(cell)
    listed = [cell for change in LIMITS for cell in gates[change] + flops[change]]
    if len(set(listed)) != len(listed):
        failures.append("a spare cell is listed twice")
    if not listed:
        failures.append("the map lists no spare cell")

    for change, (most_gates, most_flops) in LIMITS.items():
        print(f"  change {change}: {len(gates[change])} gates (at most {most_gates}), "
              f"{len(flops[change])} flops (at most {most_flops})")
        if len(gates[change]) > most_gates:
            failures.append(f"change {change} takes {len(gates[change])} gates, more than {most_gates}")
        if len(flops[change]) > most_flops:
            failures.append(f"change {change} takes {len(flops[change])} flops, more than {most_flops}")

    # Every spare gate that is wired in the layout must be in the map
    print(f"reading {arguments.def_file}")
    try:
        design = read_def(arguments.def_file)
    except (OSError, AttributeError) as error:
        print(f"change count FAIL: cannot read the DEF: {error}")
        return 1
    tie_nets = {net for net, connections in design["nets"].items()
                if any(design["components"].get(inst, ("",))[0].startswith("TIE") for inst, _ in connections)}
    terms = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            terms[(inst, pin)] = net
    wired = set()
    for name, (master, *_rest) in design["components"].items():
        match = SPARE.match(name)
        if match and match.group(2) in ROLES and match.group(2) != "tie":
            if not all(terms.get((name, pin)) in tie_nets for pin in ROLES[match.group(2)][1]):
                wired.add(name)
    unlisted = sorted(wired - set(listed))
    print(f"  {len(wired)} spare gates wired in the layout")
    if unlisted:
        failures.append(f"{len(unlisted)} wired spare gates are not in the map, such as {unlisted[0]}")

    # Each cell of the base stands in the change under its name, with its master, place and orientation
    if arguments.base:
        print(f"reading {arguments.base}")
        try:
            base = read_def(arguments.base)
        except (OSError, AttributeError) as error:
            print(f"change count FAIL: cannot read the base DEF: {error}")
            return 1
        changed = {name.replace("\\", ""): entry for name, entry in design["components"].items()}
        expected = set()
        counts = {"removed": [], "resized": [], "moved": []}
        for name, entry in base["components"].items():
            plain = name.replace("\\", "")
            expected.add(plain)
            if plain not in changed:
                counts["removed"].append(plain)
            elif changed[plain][0] != entry[0]:
                counts["resized"].append(plain)
            elif changed[plain][1:4] != entry[1:4]:
                counts["moved"].append(plain)
        counts["added"] = sorted(set(changed) - expected)
        print(f"  {len(base['components'])} cells in the base, {len(changed)} in the change")
        for kind in ("added", "removed", "resized", "moved"):
            print(f"  cells {kind}: {len(counts[kind])}")
            if counts[kind]:
                failures.append(f"{len(counts[kind])} cells {kind}, such as {counts[kind][0]}")

    for failure in failures:
        print(f"  FAIL: {failure}")
    print(f"change count {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

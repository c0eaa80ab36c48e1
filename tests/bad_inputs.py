#!/usr/bin/env python3
"""Doctored copies of the design that each project check must reject."""

import argparse
import json
import math
import os
import re
import shutil
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from check_scan import ChainTracer, read_netlist  # noqa: E402


def swap_scan_inputs(netlist, output, first, second):
    text = open(netlist).read()
    nets = {}
    spans = {}
    for name in (first, second):
        start = re.search(r"\s" + re.escape(name) + r"\s*\(", text).start()
        end = text.index(";", start)
        match = re.search(r"\.SI\(([^)]*)\)", text[start:end])
        nets[name] = match.group(1)
        spans[name] = (start + match.start(1), start + match.end(1))

    # Replace the later one first, so the earlier span stays valid
    for name, other in sorted(((first, second), (second, first)), key=lambda pair: -spans[pair[0]][0]):
        start, end = spans[name]
        text = text[:start] + nets[other] + text[end:]
    open(output, "w").write(text)
    return nets


def broken_chain(netlist, output, chain):
    # Swap the scan inputs of two flops a third and two thirds down one chain
    ports, instances, resolve = read_netlist(netlist)
    order, _ = ChainTracer(instances, resolve).trace(chain, set())
    first, second = order[len(order) // 3], order[2 * len(order) // 3]
    nets = swap_scan_inputs(netlist, output, first, second)
    print(f"chain {chain}: swapped SI of {first} ({nets[first]}) and {second} ({nets[second]})")


def reordered_chain(netlist, output, chain):
    # Exchange two neighbouring flops halfway down one chain, which keeps its length and inversion
    ports, instances, resolve = read_netlist(netlist)
    order, _ = ChainTracer(instances, resolve).trace(chain, set())
    position = len(order) // 2
    first, second, after = order[position:position + 3]
    text = open(netlist).read()
    connections = {}
    for name in (first, second, after):
        start = re.search(r"\s" + re.escape(name) + r"\s*\(", text).start()
        end = text.index(";", start)
        match = re.search(r"\.SI\(([^)]*)\)", text[start:end])
        connections[name] = (start + match.start(1), start + match.end(1), match.group(1))

    # Feed the second from the first's source, the first from the second, and the next flop from the first
    first_net = re.search(r"\s" + re.escape(first) + r"\s*\([^;]*?\.QN\(([^)]*)\)", text).group(1)
    second_net = re.search(r"\s" + re.escape(second) + r"\s*\([^;]*?\.QN\(([^)]*)\)", text).group(1)
    new = {second: connections[first][2], first: second_net, after: first_net}
    for name in sorted(new, key=lambda name: -connections[name][0]):
        start, end, _ = connections[name]
        text = text[:start] + new[name] + text[end:]
    open(output, "w").write(text)
    print(f"chain {chain}: flops {position + 1} and {position + 2} ({first}, {second}) exchanged")


def stuck_gate(netlist, output):
    # Tie the test enable of the first clock gate low, so it stops the clock in shift
    text = open(netlist).read()
    low = re.search(r"TIELOx1_ASAP7_75t_\w+\s+\S+\s*\(\s*\.L\(([^)]*)\)", text).group(1)
    gate = re.search(r"ICGx\w+\s+(\S+)\s*\([^;]*?\.SE\(([^)]*)\)", text)
    start, end = gate.span(2)
    open(output, "w").write(text[:start] + low + text[end:])
    print(f"test enable of {gate.group(1)} moved from {gate.group(2)} to {low}")


def missing_reset(design, output):
    # Drop the reset of the output valid register in a copy of the sources
    files = json.load(open(design))["files"]
    os.makedirs(output, exist_ok=True)
    for name in files:
        shutil.copy(name, output)
    target = os.path.join(output, "output_unit.sv")
    text = open(target).read()
    line = "            out_valid <= 1'b0;\n"
    if text.count(line) != 1:
        raise SystemExit("output_unit.sv no longer has exactly one reset of out_valid")
    open(target, "w").write(text.replace(line, ""))
    print(f"copied {len(files)} sources to {output}, reset of out_valid removed")


def short_core(def_file, output, share):
    # Drop the northern rows, which shortens the west edge and raises the utilization
    text = open(def_file).read()
    rows = [int(value) for value in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+)", text, re.M)]
    cut = min(rows) + share * (max(rows) - min(rows))
    kept = re.sub(r"^ROW \S+ \S+ -?\d+ (-?\d+) [^\n]*\n", lambda match: match.group(0) if int(match.group(1)) <= cut else "",
                  text, flags=re.M)
    open(output, "w").write(kept)
    print(f"kept {sum(1 for row in rows if row <= cut)} of {len(rows)} rows")


def pin_entry(text, pin):
    match = re.search(r"^\s*-\s+" + re.escape(pin) + r"\s+\+[^;]*?\+\s+LAYER\s+(\S+)\s*\(\s*-?\d+\s+-?\d+\s*\)"
                      r"\s*\(\s*-?\d+\s+(-?\d+)\s*\)[^;]*?\+\s+(?:FIXED|PLACED)\s*\(\s*-?\d+\s+(-?\d+)\s*\)\s*(\S+)", text, re.M)
    if not match:
        sys.exit(f"bad_inputs: no placed pin {pin}")
    return match


def track_pin(def_file, output, pin):
    # Move one pin a track of its own layer to the north
    text = open(def_file).read()
    entry = pin_entry(text, pin)
    layer = entry.group(1)
    track = re.search(r"^TRACKS Y -?\d+ DO \d+ STEP (\d+) LAYER " + re.escape(layer) + r"\s*;", text, re.M)
    if not track:
        sys.exit(f"bad_inputs: no horizontal tracks of {layer} in {def_file}")
    start, end = entry.span(3)
    open(output, "w").write(text[:start] + str(int(entry.group(3)) + int(track.group(1))) + text[end:])
    print(f"moved {pin} one {layer} track ({track.group(1)} units) north in a copy of {def_file}")


def north_pin(def_file, output, pin):
    # Move one pin to the north edge, keeping its x
    text = open(def_file).read()
    entry = pin_entry(text, pin)
    if entry.group(4) != "N":
        sys.exit(f"bad_inputs: {pin} is turned ({entry.group(4)})")
    top = int(re.search(r"DIEAREA\s*\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+(-?\d+)\s*\)", text).group(1))
    start, end = entry.span(3)
    open(output, "w").write(text[:start] + str(top - int(entry.group(2))) + text[end:])
    print(f"moved {pin} to the north edge in a copy of {def_file}")


def wide_die(def_file, output, limits):
    # Widen the die by whole sites until it just passes the die area goal
    with open(limits, "rb") as handle:
        goal = next(goal["max"] for goal in tomllib.load(handle)["goal"] if goal.get("figure") == "die_area_um2")
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    site = int(re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+)", text, re.M).group(1))
    depth = (math.floor(goal * units * units / (y1 - y0) / site) + 1) * site
    text = text[:die.start()] + f"DIEAREA ( {x0} {y0} ) ( {x0 + depth} {y1} )" + text[die.end():]
    open(output, "w").write(text)
    area = depth * (y1 - y0) / units / units
    print(f"widened the die from {(x1 - x0) / units:.3f} to {depth / units:.3f} um, {area:.1f} um2 "
          f"against a goal of {goal:g} um2, in a copy of {def_file}")


def dropped_goal(limits, output, figure):
    # Drop the goal table of one figure from a copy of the limits
    tables = re.split(r"(?m)^(?=\[)", open(limits).read())
    kept = [table for table in tables if not (table.startswith("[[goal]]") and
                                              re.search(r'^figure\s*=\s*"%s"' % re.escape(figure), table, re.M))]
    if len(kept) == len(tables):
        sys.exit(f"bad_inputs: no {figure} goal in {limits}")
    open(output, "w").write("".join(kept))
    print(f"dropped the {figure} goal from a copy of {limits}")


def sparse_spares(def_file, output, pitch):
    # Keep the spare cluster nearest each point of a coarse grid and delete the rest
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    places = {}
    for match in re.finditer(r"^\s*-\s+spare_(\d+)_mux\s+\S+\s+\+\s+\w+\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M):
        places[int(match.group(1))] = (int(match.group(2)) / units, int(match.group(3)) / units)
    kept = set()
    for i in range(math.ceil((die[2] - die[0]) / pitch)):
        for j in range(math.ceil((die[3] - die[1]) / pitch)):
            x, y = die[0] + (i + 0.5) * pitch, die[1] + (j + 0.5) * pitch
            kept.add(min(places, key=lambda cluster: math.hypot(places[cluster][0] - x, places[cluster][1] - y)))
    dropped = set(places) - kept

    def dropped_name(name):
        match = re.match(r"spare_(\d+)_", name)
        return match and int(match.group(1)) in dropped

    head, rest = text.split("\nCOMPONENTS ", 1)
    body, tail = rest.split("\nEND COMPONENTS", 1)
    entries = re.split(r"(?<=;)\n", body.split("\n", 1)[1])
    entries = [entry for entry in entries if not dropped_name(entry.split()[1] if len(entry.split()) > 1 else "")]
    count = sum(1 for entry in entries if entry.strip().startswith("-"))
    tail = re.sub(r"\(\s*(spare_\d+_\w+)\s+\S+\s*\)", lambda match: "" if dropped_name(match.group(1)) else match.group(0), tail)
    open(output, "w").write(f"{head}\nCOMPONENTS {count} ;\n" + "\n".join(entries) + f"\nEND COMPONENTS{tail}")
    print(f"kept {len(kept)} of {len(places)} spare clusters, one a {pitch:g} um grid point")


def extra_m1(gds, output):
    # Add one M1 rectangle, the size of a via landing, to the top cell of a copy
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.top_cells()[0]
    box = top.bbox()
    layer = layout.layer(19, 0)
    x = box.left + box.width() // 2
    y = box.bottom + box.height() // 2
    top.shapes(layer).insert(kdb.Box(x, y, x + int(0.018 / layout.dbu), y + int(0.022 / layout.dbu)))
    layout.write(output)
    print(f"added an M1 rectangle at ({x * layout.dbu:.3f}, {y * layout.dbu:.3f}) um to a copy of {gds}")


def crowded_change(map_file, output, change):
    # List as many more gates of one change as it takes to pass the limit of 30
    lines = open(map_file).read().splitlines()
    count = sum(1 for line in lines if line.endswith(f"change {change}") and "_flop " not in line)
    added = [f"spare_{9000 + index}_nand  NAND2x1_ASAP7_75t_SL  eco_added_{index}  change {change}"
             for index in range(31 - count)]
    open(output, "w").write("\n".join(lines + added) + "\n")
    print(f"added {len(added)} change {change} gates to the {count} of {map_file}")


def moved_cell(def_file, output):
    # Move the first placed spare gate one site to the east
    text = open(def_file).read()
    match = re.search(r"^(\s*-\s+spare_\d+_\w+\s+\S+\s+\+\s+(?:PLACED|FIXED|FIRM)\s*\(\s*)(-?\d+)(\s+-?\d+\s*\))", text, re.M)
    if not match:
        sys.exit(f"bad_inputs: no placed spare cell in {def_file}")
    site = 54 * int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1)) // 1000
    text = text[:match.start(2)] + str(int(match.group(2)) + site) + text[match.end(2):]
    open(output, "w").write(text)
    print(f"moved {match.group(1).split()[1]} one site east in a copy of {def_file}")


def slow_wires(spef, output, factor):
    # Scale every resistance of the parasitics, so that each wire is that much slower
    scaled = 0
    section = ""
    with open(spef) as source, open(output, "w") as target:
        for line in source:
            if line.startswith("*"):
                section = line.split()[0]
            elif section == "*RES" and line.strip():
                fields = line.split()
                fields[-1] = f"{float(fields[-1]) * factor:g}"
                line = " ".join(fields) + "\n"
                scaled += 1
            target.write(line)
    if scaled == 0:
        sys.exit(f"bad_inputs: no resistance in {spef}")
    print(f"scaled {scaled} resistances by {factor:g} in a copy of {spef}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    chain = commands.add_parser("chain")
    chain.add_argument("netlist")
    chain.add_argument("output")
    chain.add_argument("--chain", type=int, default=5)
    reorder = commands.add_parser("reorder")
    reorder.add_argument("netlist")
    reorder.add_argument("output")
    reorder.add_argument("--chain", type=int, default=9)
    gate = commands.add_parser("gate")
    gate.add_argument("netlist")
    gate.add_argument("output")
    reset = commands.add_parser("reset")
    reset.add_argument("output")
    reset.add_argument("--design", default="design.json")
    rows = commands.add_parser("rows")
    rows.add_argument("def_file")
    rows.add_argument("output")
    rows.add_argument("--share", type=float, default=0.8)
    spares = commands.add_parser("spares")
    spares.add_argument("def_file")
    spares.add_argument("output")
    spares.add_argument("--pitch", type=float, default=30.0)
    mask = commands.add_parser("m1")
    mask.add_argument("gds")
    mask.add_argument("output")
    moved = commands.add_parser("moved")
    moved.add_argument("def_file")
    moved.add_argument("output")
    change = commands.add_parser("change")
    change.add_argument("map_file")
    change.add_argument("output")
    change.add_argument("--change", default="1")
    wires = commands.add_parser("wires")
    wires.add_argument("spef")
    wires.add_argument("output")
    wires.add_argument("--factor", type=float, default=20.0)
    track = commands.add_parser("track")
    track.add_argument("def_file")
    track.add_argument("output")
    track.add_argument("--pin", default="flit_out_4[70]")
    north = commands.add_parser("north")
    north.add_argument("def_file")
    north.add_argument("output")
    north.add_argument("--pin", default="rst_n")
    wide = commands.add_parser("wide")
    wide.add_argument("def_file")
    wide.add_argument("output")
    wide.add_argument("--limits", default="signoff/switch_tile_compact.limits.toml")
    goal = commands.add_parser("goal")
    goal.add_argument("limits")
    goal.add_argument("output")
    goal.add_argument("--figure", default="die_area_um2")
    arguments = parser.parse_args()

    if arguments.command == "chain":
        broken_chain(arguments.netlist, arguments.output, arguments.chain)
    elif arguments.command == "reorder":
        reordered_chain(arguments.netlist, arguments.output, arguments.chain)
    elif arguments.command == "gate":
        stuck_gate(arguments.netlist, arguments.output)
    elif arguments.command == "reset":
        missing_reset(arguments.design, arguments.output)
    elif arguments.command == "moved":
        moved_cell(arguments.def_file, arguments.output)
    elif arguments.command == "change":
        crowded_change(arguments.map_file, arguments.output, arguments.change)
    elif arguments.command == "m1":
        extra_m1(arguments.gds, arguments.output)
    elif arguments.command == "wires":
        slow_wires(arguments.spef, arguments.output, arguments.factor)
    elif arguments.command == "rows":
        short_core(arguments.def_file, arguments.output, arguments.share)
    elif arguments.command == "track":
        track_pin(arguments.def_file, arguments.output, arguments.pin)
    elif arguments.command == "north":
        north_pin(arguments.def_file, arguments.output, arguments.pin)
    elif arguments.command == "wide":
        wide_die(arguments.def_file, arguments.output, arguments.limits)
    elif arguments.command == "goal":
        dropped_goal(arguments.limits, arguments.output, arguments.figure)
    else:
        sparse_spares(arguments.def_file, arguments.output, arguments.pitch)


if __name__ == "__main__":
    main()

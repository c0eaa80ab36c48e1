#!/usr/bin/env python3
"""Spare cell check of a placed switch tile DEF."""

import argparse
import os
import re
import sys

import numpy

from check_floorplan import read_def, read_lef_sizes
from check_scan import ChainTracer, NetlistError

SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
ROLES = {
    "inverter": ("INVx1_", ["A"]),
    "nand": ("NAND2x1_", ["A", "B"]),
    "nor": ("NOR2x1_", ["A", "B"]),
    "aoi": ("AOI22x1_", ["A1", "A2", "B1", "B2"]),
    "mux": ("AO22x1_", ["A1", "A2", "B1", "B2"]),
    "mux_inverter": ("INVx1_", ["A"]),
    "flop": ("SDFHx1_", ["D"]),
    "tie": ("TIELO", []),
    "fast_inverter": ("INVx2_", ["A"]),
    "fast_nand": ("NAND2x2_", ["A", "B"]),
    "fast_nor": ("NOR2x2_", ["A", "B"]),
    "fast_mux": ("AO22x2_", ["A1", "A2", "B1", "B2"]),
}
TYPES = (("INVx1", ["inverter"]), ("NAND2x1", ["nand"]), ("NOR2x1", ["nor"]), ("AOI22x1", ["aoi"]),
         ("MUX2 (AO22x1 and INVx1)", ["mux", "mux_inverter"]), ("SDFHx1", ["flop"]))
LEFS = ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_32x46.lef")
CLOCK_CELL = re.compile(r"^(BUF|CKBUF|HB|INV|CKINV)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--reach", type=float, default=20.0, help="largest distance in um to a spare of each type")
    parser.add_argument("--grid", type=float, default=1.0)
    parser.add_argument("--share", type=float, nargs=2, default=(1.5, 3.0), help="allowed share of cell area in percent")
    arguments = parser.parse_args()

    try:
        sizes = read_lef_sizes([os.path.join(arguments.platform, "lef", name) for name in LEFS])
        print(f"reading {arguments.def_file}")
        design = read_def(arguments.def_file)
    except OSError as error:
        print(f"spare check FAIL: cannot read the inputs: {error}")
        return 1
    except AttributeError:
        print("spare check FAIL: a LEF or the DEF lacks a statement it needs (UNITS, DIEAREA, SIZE)")
        return 1
    components = design["components"]
    unknown = sorted({entry[0] for entry in components.values() if entry[0] not in sizes})
    if unknown or not design["rows"]:
        print(f"spare check FAIL: {'no rows' if not design['rows'] else 'no LEF size for ' + unknown[0]}")
        return 1
    failures = []

    terms = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            terms[(inst, pin)] = net
    tie_nets = {net for net, connections in design["nets"].items()
                if any(components.get(inst, ("",))[0].startswith("TIE") for inst, _ in connections)}

    def centre(name):
        master, x, y, orient, _ = components[name]
        width, height, _ = sizes[master]
        return x + width / 2, y + height / 2

    # Sort the spare cells into clusters and check that each is still unused
    clusters = {}
    spare_area = 0.0
    used = []
    for name, (master, x, *_rest) in components.items():
        match = SPARE.match(name)
        if not match:
            continue
        role = match.group(2)
        if role not in ROLES or not master.startswith(ROLES[role][0]):
            failures.append(f"{name} is {master}, not a spare {role}")
            continue
        if x is None:
            failures.append(f"{name} is not placed")
            continue
        spare_area += sizes[master][0] * sizes[master][1]
        if all(terms.get((name, pin)) in tie_nets for pin in ROLES[role][1]):
            clusters.setdefault(int(match.group(1)), {})[role] = name
        else:
            used.append(name)

    # Area share against all standard cells, taps left out
    cell_area = 0.0
    for master, *_rest in components.values():
        width, height, kind = sizes[master]
        if kind.startswith("CORE") and "WELLTAP" not in kind and not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            cell_area += width * height
    share = 100.0 * spare_area / cell_area
    print(f"  {len(clusters)} clusters, {len(used)} spare cells in use, spare area {spare_area:.1f} um2 "
          f"of {cell_area:.0f} um2 of cells, {share:.2f}%")
    if not arguments.share[0] <= share <= arguments.share[1]:
        failures.append(f"spare area is {share:.2f}% of cell area, outside {arguments.share[0]:g} to {arguments.share[1]:g}%")

    # Grid over the core, macros left out
    x0 = min(row[0] for row in design["rows"])
    y0 = min(row[1] for row in design["rows"])
    x1 = max(row[2] for row in design["rows"])
    y1 = max(row[1] for row in design["rows"]) + 0.27
    xs = numpy.append(numpy.arange(x0, x1, arguments.grid), x1)
    ys = numpy.append(numpy.arange(y0, y1, arguments.grid), y1)
    points = numpy.array([(x, y) for x in xs for y in ys])
    inside = numpy.zeros(len(points), dtype=bool)
    for name, (master, x, y, *_rest) in components.items():
        width, height, kind = sizes[master]
        if kind == "BLOCK":
            inside |= ((points[:, 0] > x) & (points[:, 0] < x + width) & (points[:, 1] > y) & (points[:, 1] < y + height))
    points = points[~inside]
    print(f"  core {x1 - x0:.2f} x {y1 - y0:.2f} um, {len(points)} points on a {arguments.grid:g} um grid outside macros")

    # Reach of each type, a MUX2 counting only where both its cells are free
    for label, roles in TYPES:
        spots = numpy.array([centre(cluster[roles[0]]) for cluster in clusters.values()
                             if all(role in cluster for role in roles)])
        if len(spots) == 0:
            failures.append(f"no free {label}")
            continue
        nearest = numpy.full(len(points), numpy.inf)
        for spot in spots:
            nearest = numpy.minimum(nearest, numpy.hypot(points[:, 0] - spot[0], points[:, 1] - spot[1]))
        worst = int(numpy.argmax(nearest))
        print(f"  {label}: {len(spots)} free, farthest point ({points[worst][0]:.1f}, {points[worst][1]:.1f}) "
              f"at {nearest[worst]:.2f} um")
        if nearest[worst] > arguments.reach:
            outside = int(numpy.sum(nearest > arguments.reach))
            failures.append(f"{label}: {outside} points farther than {arguments.reach:g} um, up to {nearest[worst]:.2f} um")

    # Spare flops on ungated core_clk and on the chains
    flops = [cluster["flop"] for cluster in clusters.values() if "flop" in cluster]
    clock_port = next((net for net, connections in design["nets"].items() if ("PIN", "core_clk") in connections), None)
    gated = 0
    for flop in flops:
        net = terms.get((flop, "CLK"))
        for _ in range(40):
            if net is None or net == clock_port:
                break
            driver = next(((inst, pin) for inst, pin in design["nets"].get(net, [])
                           if inst in components and pin in ("Y", "GCLK")), None)
            if driver is None or not CLOCK_CELL.match(components[driver[0]][0]):
                net = None
                break
            net = terms.get((driver[0], "A"))
        if net is None or net != clock_port:
            gated += 1
    if gated:
        failures.append(f"{gated} spare flops not clocked by core_clk through buffers alone")

    instances = {}
    for (inst, pin), net in terms.items():
        if inst in components:
            instances.setdefault(inst, (components[inst][0], {}))[1][pin] = net
    port_nets = {pin: net for (inst, pin), net in terms.items() if inst == "PIN"}
    tracer = ChainTracer(instances, lambda name: port_nets.get(name, name))
    on_chain = set()
    chains = sorted(int(name[8:-1]) for name in design["pins"] if name.startswith("scan_in["))
    for chain in chains:
        try:
            tracer.trace(chain, on_chain)
        except NetlistError as error:
            failures.append(str(error))
    off_chain = [flop for flop in flops if flop not in on_chain]
    print(f"  {len(flops)} spare flops, {len(flops) - gated} on core_clk, {len(flops) - len(off_chain)} on "
          f"{len(chains)} chains")
    if off_chain:
        failures.append(f"{len(off_chain)} spare flops on no chain, such as {off_chain[0]}")

    if failures:
        for failure in failures[:8]:
            print(f"    {failure}")
        print(f"spare check FAIL: {len(failures)} problems")
        return 1
    print(f"spare check PASS: {share:.2f}% of cell area, every type within {arguments.reach:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())

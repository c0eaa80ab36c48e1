#!/usr/bin/env python3
"""Floorplan and scan check of a placed switch tile DEF against the layout settings."""

import argparse
import os
import re
import subprocess
import sys
import tomllib

CHECKS = ("utilization", "keepouts", "pins", "macros", "chains", "layers")
WEST_BUSES = (("flit_in", 138), ("credit_out", 5), ("flit_out", 138), ("credit_in", 5))
SOUTH_PATTERN = re.compile(r"^(core_clk|rst_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$")
MACRO_NAME = re.compile(r"g_port\\?[\[_](\d+)\\?[\]_]?.*g_slice\\?[\[_](\d+)")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", match.group(2))
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return sizes


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y = int(match.group(2)) / units, int(match.group(3)) / units
        rows.append((x, y, x + int(match.group(4)) * int(match.group(6)) / units))

    components = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section(text, "COMPONENTS"), re.S | re.M):
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", match.group(3))
        if place:
            components[match.group(1)] = (match.group(2), int(place.group(2)) / units,
                                          int(place.group(3)) / units, place.group(4), place.group(1))
        else:
            components[match.group(1)] = (match.group(2), None, None, None, "UNPLACED")

    pins = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET(.*?);", section(text, "PINS"), re.S | re.M):
        body = match.group(2)
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", body):
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", body)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        pins[match.group(1)] = (layer.group(1) if layer else None,
                                int(place.group(2)) / units if place else None,
                                int(place.group(3)) / units if place else None)

    blockages = []
    for match in re.finditer(r"-\s+PLACEMENT.*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section(text, "BLOCKAGES"), re.S):
        blockages.append([int(value) / units for value in match.groups()])

    nets = {}
    layers = set()
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section(text, "NETS"), re.S | re.M):
        body = match.group(2)
        nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])
        layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", body))
    return {"die": die, "rows": rows, "components": components, "pins": pins,
            "blockages": blockages, "nets": nets, "layers": layers}


def read_outline(script, platform):
    output = subprocess.run(["tclsh", script, platform, "report"],
                            check=True, capture_output=True, text=True).stdout
    outline = {}
    for line in output.splitlines():
        key, _, value = line.partition(" ")
        numbers = value.split()
        outline[key] = [float(number) for number in numbers] if len(numbers) > 1 else float(value)
    return outline


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Checker:
    def __init__(self, design, sizes, outline, settings, limits):
        self.limits = limits
        self.design = design
        self.sizes = sizes
        self.outline = outline
        self.settings = settings
        self.failures = {}

    def fail(self, check, message):
        self.failures.setdefault(check, []).append(message)

    def box(self, name):
        master, x, y, orient, _ = self.design["components"][name]
        width, height, _ = self.sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def macros(self):
        return {name: entry for name, entry in self.design["components"].items()
                if self.sizes.get(entry[0], (0, 0, ""))[2] == "BLOCK"}

    def core(self):
        rows = self.design["rows"]
        return (min(row[0] for row in rows), min(row[1] for row in rows),
                max(row[2] for row in rows), max(row[1] for row in rows) + 0.27)

    def check_utilization(self):
        x0, y0, x1, y1 = self.core()
        area = 0.0
        for master, *_ in self.design["components"].values():
            width, height, _ = self.sizes[master]
            area += width * height
        utilization = area / ((x1 - x0) * (y1 - y0))
        target = self.outline["utilization"]
        print(f"  utilization {100 * utilization:.1f}% against {100 * target:.0f}%")
        # Placement adds taps, spare cells and repair buffers, up to six points over the start
        if not target - 0.02 <= utilization <= target + 0.06:
            self.fail("utilization", f"{100 * utilization:.1f}% is outside {100 * target - 2:.0f} to {100 * target + 6:.0f}%")

    def check_keepouts(self):
        halo = self.outline["halo"]
        macros = self.macros()
        zones = []
        for name in macros:
            x0, y0, x1, y1 = self.box(name)
            zones.append((x0 - halo + 1e-3, y0 - halo + 1e-3, x1 + halo - 1e-3, y1 + halo - 1e-3, name))
        intruders = 0
        for name, (master, x, *_rest) in self.design["components"].items():
            if name in macros or x is None:
                continue
            cell = self.box(name)
            for zone in zones:
                if overlaps(cell, zone):
                    intruders += 1
                    if intruders <= 3:
                        self.fail("keepouts", f"{name} lies in the keep-out of {zone[4]}")
        columns = {}
        for name in macros:
            x0, y0, x1, y1 = self.box(name)
            columns.setdefault(round(x0, 3), []).append((y0, y1, x0, x1))
        gaps = 0
        for stack in columns.values():
            stack.sort()
            for lower, upper in zip(stack, stack[1:]):
                gap = (lower[2], lower[1], lower[3], upper[0])
                if gap[3] - gap[1] < 1e-3:
                    continue
                covered = any(b[0] <= gap[0] + 1e-3 and b[2] >= gap[2] - 1e-3 and b[1] <= gap[1] + 1e-3
                              and b[3] >= gap[3] - 1e-3 for b in self.design["blockages"])
                if not covered:
                    gaps += 1
                    self.fail("keepouts", f"gap between macros at x {gap[0]:.2f}, y {gap[1]:.2f} has no blockage")
        print(f"  {len(zones)} macro keep-outs of {halo} um, {intruders} cells inside, {gaps} open gaps")
        if intruders > 3:
            self.fail("keepouts", f"{intruders} cells in keep-outs in all")

    def check_pins(self):
        x0, y0, x1, y1 = self.design["die"]
        span = self.outline["row_span"]
        core_y0 = self.outline["core"][1]
        west = []
        for name, (layer, x, y) in self.design["pins"].items():
            if x is None:
                self.fail("pins", f"{name} is not placed")
                continue
            if abs(x - x0) < 1:
                edge = "west"
            elif abs(y - y0) < 1:
                edge = "south"
            else:
                edge = "north or east"
            if SOUTH_PATTERN.match(name):
                if edge != "south":
                    self.fail("pins", f"{name} is on the {edge} edge, not the south")
            elif edge != "west":
                self.fail("pins", f"{name} is on the {edge} edge, not the west")
            else:
                west.append((y, name, layer))
        west.sort()
        expected = [f"{bus}_{port}[{bit}]" for port in range(8) for bus, width in WEST_BUSES for bit in range(width)]
        found = [name for _, name, _ in west]
        if found != expected:
            first = next((index for index, (a, b) in enumerate(zip(found, expected)) if a != b), min(len(found), len(expected)))
            self.fail("pins", f"west order breaks at position {first}: "
                      f"{found[first] if first < len(found) else 'nothing'} where {expected[first] if first < len(expected) else 'nothing'} belongs")
        for index, (y, name, layer) in enumerate(west):
            wanted = ("M4", "M6")[index % 2]
            if layer != wanted:
                self.fail("pins", f"{name} is on {layer}, not {wanted}")
                break
            port = int(re.search(r"_(\d+)\[", name).group(1))
            if not core_y0 + port * span - 0.5 <= y <= core_y0 + (port + 1) * span + 0.5:
                self.fail("pins", f"{name} at y {y:.2f} is outside the row of port {port}")
                break
        print(f"  {len(west)} west pins, {len(self.design['pins']) - len(west)} others")

    def check_macros(self):
        places = {}
        for name, (master, x, y, orient, status) in self.macros().items():
            match = MACRO_NAME.search(name)
            if not match:
                self.fail("macros", f"{name} names no port and slice")
                continue
            if orient != "N":
                self.fail("macros", f"{name} is turned ({orient}), not R0")
            if status not in ("FIXED", "COVER"):
                self.fail("macros", f"{name} is {status}, not fixed")
            places[(int(match.group(1)), int(match.group(2)))] = (x, y)
        if len(places) != 24:
            self.fail("macros", f"{len(places)} macros, expected 24")
        for slice_index in range(3):
            column = [places.get((port, slice_index)) for port in range(8)]
            if None in column:
                continue
            if len({round(x, 3) for x, _ in column}) != 1:
                self.fail("macros", f"slice {slice_index} is not one column")
            if [y for _, y in column] != sorted(y for _, y in column):
                self.fail("macros", f"slice {slice_index} is not in port order south to north")
        xs = [places[(0, k)][0] for k in range(3) if (0, k) in places]
        if xs != sorted(xs):
            self.fail("macros", "slice columns are not west to east")
        print(f"  {len(places)} macros in {len({round(x, 3) for x, _ in places.values()})} columns")

    def check_chains(self):
        components = self.design["components"]
        terms = {}
        for net, connections in self.design["nets"].items():
            for inst, pin in connections:
                terms[(inst, pin)] = net
        flops = {name for name, entry in components.items() if entry[0].startswith("SDFH")}
        plain = [name for name, entry in components.items() if entry[0].startswith("DFF")]
        if plain:
            self.fail("chains", f"{len(plain)} flops without scan, such as {plain[0]}")
        chains = sorted(int(name[8:-1]) for name in self.design["pins"] if name.startswith("scan_in["))
        seen = set()
        lengths = []

        # Scan path sinks behind buffers and inverters that repair may have added
        def sinks(net, depth=0):
            found = []
            for inst, pin in self.design["nets"].get(net, []):
                master = components.get(inst, ("",))[0]
                if inst == "PIN" or (inst in flops and pin == "SI"):
                    found.append((inst, pin))
                elif pin == "A" and re.match(r"(BUF|INV)", master) and depth < 8:
                    found += sinks(terms.get((inst, "Y")), depth + 1)
            return found

        for chain in chains:
            net = terms.get(("PIN", f"scan_in[{chain}]"))
            length = 0
            while net is not None:
                reached = sinks(net)
                if ("PIN", f"scan_out[{chain}]") in reached:
                    break
                step = None
                for inst, pin in reached:
                    if inst in flops and inst not in seen:
                        seen.add(inst)
                        length += 1
                        step = terms.get((inst, "QN"))
                        break
                if step is None:
                    self.fail("chains", f"chain {chain} breaks after {length} flops at net {net}")
                net = step
            lengths.append(length)
        if len(chains) != 16:
            self.fail("chains", f"{len(chains)} chains, expected 16")
        missing = flops - seen
        if missing:
            self.fail("chains", f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
        if lengths and max(lengths) - min(lengths) > 1:
            self.fail("chains", f"chain lengths {min(lengths)} to {max(lengths)} are not balanced")
        enable_nets = {terms.get((name, "SE")) for name in flops}
        unreached = 0
        for net in enable_nets:
            for _ in range(12):
                if net is None or ("PIN", "scan_en") in self.design["nets"].get(net, []):
                    break
                driver = next((inst for inst, pin in self.design["nets"][net]
                               if pin == "Y" and re.match(r"(BUF|INV)", components.get(inst, ("",))[0])), None)
                net = terms.get((driver, "A")) if driver else None
            if net is None or ("PIN", "scan_en") not in self.design["nets"].get(net, []):
                unreached += 1
        if unreached:
            self.fail("chains", f"{unreached} scan enable nets do not lead to scan_en through buffers")
        print(f"  {len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
              f"{len(enable_nets)} scan enable nets")

    def check_layers(self):
        low = self.settings.get("MIN_ROUTING_LAYER")
        high = self.settings.get("MAX_ROUTING_LAYER")
        if (low, high) != ("M2", "M7"):
            self.fail("layers", f"signal layers are {low} to {high}, not M2 to M7")
        if self.limits and self.limits.get("routing", {}).get("top_layer", high) != high:
            self.fail("layers", f"the limits' top layer {self.limits['routing']['top_layer']} differs from {high}")
        allowed = {f"M{index}" for index in range(2, 8)} | {f"V{index}" for index in range(2, 7)}
        stray = sorted(layer for layer in self.design["layers"] if layer not in allowed)
        if stray:
            self.fail("layers", f"signal wires on {', '.join(stray)}")
        print(f"  signal layers {low} to {high}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--limits", default="signoff/switch_tile.limits.toml")
    parser.add_argument("--outline", help="outline script, by default the one beside the configuration")
    parser.add_argument("--skip", action="append", default=[], choices=CHECKS)
    arguments = parser.parse_args()

    lef_dir = os.path.join(arguments.platform, "lef")
    sizes = read_lef_sizes([os.path.join(lef_dir, name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_32x46.lef")])
    print(f"reading {arguments.def_file}")
    design = read_def(arguments.def_file)
    outline_script = arguments.outline or os.path.join(os.path.dirname(arguments.config) or ".", "outline.tcl")
    outline = read_outline(outline_script, arguments.platform)
    limits = {}
    if os.path.exists(arguments.limits):
        with open(arguments.limits, "rb") as handle:
            limits = tomllib.load(handle)
    checker = Checker(design, sizes, outline, read_settings(arguments.config), limits)

    for check in CHECKS:
        if check in arguments.skip:
            print(f"{check}: skipped")
            continue
        getattr(checker, f"check_{check}")()
        messages = checker.failures.get(check, [])
        print(f"{check}: {'FAIL' if messages else 'pass'}")
        for message in messages[:5]:
            print(f"    {message}")

    failed = [check for check in CHECKS if check in checker.failures]
    print("floorplan check " + (f"FAILED: {', '.join(failed)}" if failed else "passed"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

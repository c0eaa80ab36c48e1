#!/usr/bin/env python3
"""Compact switch tile outline check."""

import argparse
import os
import re
import subprocess
import sys
import tomllib

from check_floorplan import read_def, read_lef_sizes, section
from check_outline import LEFS

CHECKS = ("height", "pins", "area", "utilization")
WEST_PIN = re.compile(r"^(flit|credit)_")
PIN_ENTRY = re.compile(
    r"^- (?P<name>\S+) \+ NET \S+(?P<attributes>(?: \+ (?:SPECIAL|DIRECTION \w+|USE \w+))*)(?: \+ PORT)?"
    r"(?P<shapes>(?: \+ LAYER \S+ \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+)"
    r"(?: \+ (?:FIXED|PLACED|COVER) \( (?P<x>-?\d+) (?P<y>-?\d+) \) (?P<orient>F?[NSEW]))?$")
SHAPE = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
TOLERANCE = 1e-6
LISTED = 5


class CheckError(Exception):
    pass


def micron(value, units):
    return round(int(value) / units, 6)


def read_pin_shapes(text, path):
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    header = re.search(r"^PINS\s+(\d+)\s*;", text, re.M)
    if not header or not re.search(r"^END PINS", text, re.M):
        raise CheckError(f"{path} has no complete PINS section")

    # Read one statement a pin, each ending at its semicolon
    statements = [" ".join(statement.split()) for statement in section(text, "PINS").split(";")]
    if statements[-1]:
        raise CheckError(f"{path}: unterminated pin statement '{statements[-1][:80]}'")
    statements.pop()
    if len(statements) != int(header.group(1)):
        raise CheckError(f"{path} declares {header.group(1)} pins and holds {len(statements)}")

    pins = {}
    supplies = 0
    for statement in statements:
        match = PIN_ENTRY.match(statement)
        if not match:
            raise CheckError(f"{path}: cannot parse pin statement '{statement[:200]}'")
        if re.search(r"USE (POWER|GROUND)", match.group("attributes")):
            supplies += 1
            continue
        name = match.group("name")
        shapes = tuple((layer, *(micron(value, units) for value in corners))
                       for layer, *corners in SHAPE.findall(match.group("shapes")))
        pin = {"shapes": shapes, "place": None, "orient": None, "box": None}
        if match.group("x") is not None:
            x, y = micron(match.group("x"), units), micron(match.group("y"), units)
            turn = ORIENTATIONS[match.group("orient")]
            corners = [turn(cx, cy) for _, x0, y0, x1, y1 in shapes for cx, cy in ((x0, y0), (x1, y1))]
            pin.update(place=(x, y), orient=match.group("orient"),
                       box=(x + min(cx for cx, _ in corners), y + min(cy for _, cy in corners),
                            x + max(cx for cx, _ in corners), y + max(cy for _, cy in corners)))
        pins[name] = pin
    return pins, supplies


def load(path, cells):
    print(f"reading {path}")
    if not os.path.isfile(path):
        raise CheckError(f"{path} does not exist")
    with open(path) as handle:
        text = handle.read()
    needed = [("UNITS", r"^UNITS DISTANCE MICRONS \d+"), ("DIEAREA", r"^DIEAREA\s*\(")]
    if cells:
        needed += [("ROW", r"^ROW "), ("COMPONENTS", r"^COMPONENTS\s+\d+\s*;"), ("END COMPONENTS", r"^END COMPONENTS")]
    missing = [name for name, pattern in needed if not re.search(pattern, text, re.M)]
    if missing:
        raise CheckError(f"{path} has no {', '.join(missing)} statement")

    pins, supplies = read_pin_shapes(text, path)
    try:
        design = read_def(path)
    except AttributeError:
        raise CheckError(f"{path}: cannot parse its UNITS or DIEAREA statement")

    # Compare counts so that no row or cell statement goes unread
    if cells:
        rows = len(re.findall(r"^ROW ", text, re.M))
        if len(design["rows"]) != rows:
            raise CheckError(f"{path}: parsed {len(design['rows'])} of {rows} ROW statements")
        declared = int(re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M).group(1))
        if len(design["components"]) != declared:
            raise CheckError(f"{path} declares {declared} components and {len(design['components'])} were parsed")
    design["pin_shapes"] = pins

    x0, y0, x1, y1 = design["die"]
    west = sum(1 for name in pins if WEST_PIN.match(name))
    print(f"  die {x1 - x0:.3f} x {y1 - y0:.3f} um, {len(pins)} signal pins ({west} flit and credit), "
          f"{supplies} supply pins left out" + (f", {len(design['components'])} cells and macros" if cells else ""))
    return design


def edges(box, die):
    x0, y0, x1, y1 = die
    touched = []
    if box[0] <= x0 + TOLERANCE:
        touched.append("west")
    if box[1] <= y0 + TOLERANCE:
        touched.append("south")
    if box[3] >= y1 - TOLERANCE:
        touched.append("north")
    if box[2] >= x1 - TOLERANCE:
        touched.append("east")
    return touched


def listing(messages, what):
    if len(messages) <= LISTED:
        return messages
    return messages[:LISTED] + [f"{len(messages) - LISTED} more {what}"]


class CompactOutline:
    def __init__(self, arguments, design, reference):
        self.arguments = arguments
        self.design = design
        self.reference = reference
        self.figures = None

    def outline(self):
        if self.figures is None:
            command = ["tclsh", self.arguments.outline, self.arguments.platform, "all"]
            try:
                result = subprocess.run(command, capture_output=True, text=True)
            except OSError as error:
                raise CheckError(f"cannot run tclsh: {error}")
            if result.returncode != 0:
                last = (result.stderr.strip().splitlines() or ["no message"])[0]
                raise CheckError(f"{self.arguments.outline} failed: {last}")
            figures = {}
            for line in result.stdout.splitlines():
                key, _, value = line.partition(" ")
                figures[key] = value.split()
            for key in ("utilization", "cell_area", "macro_area", "die_area_goal", "die"):
                if key not in figures:
                    raise CheckError(f"{self.arguments.outline} prints no {key}")
            self.figures = figures
        return self.figures

    def check_height(self):
        height = self.design["die"][3] - self.design["die"][1]
        wanted = self.reference["die"][3] - self.reference["die"][1]
        print(f"  die height {height:.3f} um, stepping A {wanted:.3f} um")
        if abs(height - wanted) > TOLERANCE:
            return [f"die height {height:.3f} um differs from stepping A's {wanted:.3f} um"]
        return []

    def check_pins(self):
        pins = self.design["pin_shapes"]
        wanted = {name: pin for name, pin in self.reference["pin_shapes"].items() if WEST_PIN.match(name)}
        west = {name: pin for name, pin in pins.items() if WEST_PIN.match(name)}
        if not wanted:
            raise CheckError("the reference has no flit or credit pins")
        if not west:
            raise CheckError("the DEF has no flit or credit pins")
        failures = []

        # Compare names and the whole pin of each west pin
        missing = sorted(set(wanted) - set(west))
        extra = sorted(set(west) - set(wanted))
        if missing:
            failures.append(f"{len(missing)} west pins of stepping A are missing, such as {missing[0]}")
        if extra:
            failures.append(f"{len(extra)} west pins are not in stepping A, such as {extra[0]}")
        differences = []
        for name in sorted(set(west) & set(wanted)):
            pin, model = west[name], wanted[name]
            for key, what in (("shapes", "layer and shape"), ("place", "location"), ("orient", "orientation")):
                if pin[key] != model[key]:
                    differences.append(f"{name} {what} {pin[key]} differs from stepping A's {model[key]}")
        failures += listing(differences, "west pin differences")

        # Compare the order south to north
        def order(group):
            return [name for name, pin in sorted(group.items(), key=lambda item: (item[1]["box"] or (0, 0, 0, 0))[1::2])]
        found, expected = order(west), order(wanted)
        if found != expected:
            first = next((index for index, (a, b) in enumerate(zip(found, expected)) if a != b),
                         min(len(found), len(expected)))
            failures.append(f"west order breaks at position {first}: {found[first] if first < len(found) else 'nothing'} "
                            f"where stepping A has {expected[first] if first < len(expected) else 'nothing'}")

        # Sort every pin to its edge
        die = self.design["die"]
        misplaced = []
        south = 0
        for name, pin in sorted(pins.items()):
            if pin["box"] is None:
                misplaced.append(f"{name} is not placed")
                continue
            box = pin["box"]
            if box[0] < die[0] - TOLERANCE or box[1] < die[1] - TOLERANCE or box[2] > die[2] + TOLERANCE \
                    or box[3] > die[3] + TOLERANCE:
                misplaced.append(f"{name} reaches outside the die")
            touched = edges(box, die)
            side = "west" if name in west else "south"
            if touched != [side]:
                misplaced.append(f"{name} is on the {' and '.join(touched) or 'no'} edge, not the {side} edge only")
            elif side == "south":
                south += 1
        failures += listing(misplaced, "misplaced pins")
        counts = {edge: sum(1 for pin in pins.values() if pin["box"] and edge in edges(pin["box"], die))
                  for edge in ("west", "south", "north", "east")}
        print(f"  {len(west)} west pins against stepping A's {len(wanted)}, {len(differences)} differ; "
              f"pins on the edges: " + ", ".join(f"{count} {edge}" for edge, count in counts.items()))
        return failures

    def check_area(self):
        limits = self.arguments.limits
        if not os.path.isfile(limits):
            raise CheckError(f"{limits} does not exist")
        try:
            with open(limits, "rb") as handle:
                goals = [goal for goal in tomllib.load(handle).get("goal", []) if goal.get("figure") == "die_area_um2"]
        except tomllib.TOMLDecodeError as error:
            raise CheckError(f"cannot parse {limits}: {error}")
        if len(goals) != 1 or "max" not in goals[0]:
            raise CheckError(f"{limits} needs exactly one die_area_um2 goal with a max, and has {len(goals)}")
        goal = float(goals[0]["max"])

        x0, y0, x1, y1 = self.design["die"]
        area = (x1 - x0) * (y1 - y0)
        print(f"  die {x1 - x0:.3f} x {y1 - y0:.3f} um, {area:.1f} um2 against a goal of at most {goal:g} um2")
        failures = []
        if area > goal:
            failures.append(f"die area {area:.1f} um2 is over the goal of {goal:g} um2")

        # Catch the outline's own copy of the goal drifting from the limits
        try:
            outline_goal = float(self.outline()["die_area_goal"][0])
        except CheckError:
            outline_goal = goal
        if abs(outline_goal - goal) > TOLERANCE:
            failures.append(f"the outline's die area goal {outline_goal:g} um2 differs from the limits' {goal:g} um2")
        return failures

    def check_utilization(self):
        figures = self.outline()
        sizes = self.arguments.sizes
        rows = self.design["rows"]
        heights = sorted({row[1] for row in rows})
        if len(heights) < 2:
            raise CheckError("fewer than two row heights, so no row pitch")
        pitch = min(upper - lower for lower, upper in zip(heights, heights[1:]))

        # Take the core from the rows
        x0 = min(row[0] for row in rows)
        y0 = heights[0]
        x1 = max(row[2] for row in rows)
        y1 = heights[-1] + pitch
        core = (x1 - x0) * (y1 - y0)

        # Count cells and macros, taps and end caps left out
        unknown = sorted({master for master, *_ in self.design["components"].values() if master not in sizes})
        if unknown:
            raise CheckError(f"no LEF size for {unknown[0]}")
        cell_area = macro_area = 0.0
        taps = 0
        for master, *_ in self.design["components"].values():
            width, height, kind = sizes[master]
            if kind == "BLOCK":
                macro_area += width * height
            elif "WELLTAP" in kind or kind.startswith("ENDCAP") or master.startswith("TAPCELL"):
                taps += 1
            else:
                cell_area += width * height
        utilization = 100 * (cell_area + macro_area) / core
        target = 100 * float(figures["utilization"][0])
        margin = self.arguments.utilization_margin
        print(f"  core {x1 - x0:.3f} x {y1 - y0:.3f} um from {len(rows)} rows of {pitch:.3f} um")
        print(f"  cells {cell_area:.1f} um2 (outline {float(figures['cell_area'][0]):.1f}), "
              f"macros {macro_area:.1f} um2 (outline {float(figures['macro_area'][0]):.1f}), {taps} taps and end caps left out")
        print(f"  utilization {utilization:.2f}% against the outline's {target:.2f}% +/- {margin:g} points")
        self.utilization = (utilization, target)
        if abs(utilization - target) > margin:
            return [f"utilization {utilization:.2f}% is outside the outline's {target:.2f}% +/- {margin:g} points"]
        return []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True,
                        help="floorplan DEF after the scan swap. A placed DEF needs a wider utilization margin, "
                        "because placement adds repair buffers and spare cells.")
    parser.add_argument("--reference", required=True, help="stepping A's routed or floorplan DEF")
    parser.add_argument("--limits", default="signoff/switch_tile_compact.limits.toml")
    parser.add_argument("--outline", default="flow/compact/outline.tcl")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--utilization-margin", type=float, default=1.0, help="percentage points either way")
    arguments = parser.parse_args()

    # Read the inputs, none of which may be left out
    try:
        arguments.sizes = read_lef_sizes([os.path.join(arguments.platform, "lef", name) for name in LEFS])
        reference = load(arguments.reference, cells=False)
        design = load(arguments.def_file, cells=True)
    except (CheckError, OSError, UnicodeDecodeError) as error:
        print(f"compact outline check FAIL: cannot read the inputs: {error}")
        return 1
    except AttributeError:
        print("compact outline check FAIL: a LEF lacks a SIZE statement")
        return 1

    checker = CompactOutline(arguments, design, reference)
    failures = []
    for check in CHECKS:
        print(f"{check}:")
        try:
            messages = getattr(checker, f"check_{check}")()
        except CheckError as error:
            messages = [f"cannot check: {error}"]
        print(f"{check}: {'FAIL' if messages else 'pass'}")
        for message in messages:
            print(f"    {message}")
        failures += [f"{check}: {message}" for message in messages]

    if failures:
        print("compact outline check FAIL: " + "; ".join(failures))
        return 1
    x0, y0, x1, y1 = design["die"]
    utilization, target = checker.utilization
    print(f"compact outline check PASS: die {x1 - x0:.3f} x {y1 - y0:.3f} um, {(x1 - x0) * (y1 - y0):.1f} um2, "
          f"west pins as stepping A's, utilization {utilization:.2f}% (outline {target:.2f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

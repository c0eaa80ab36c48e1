#!/usr/bin/env python3
"""Starting utilization and aspect ratio of the switch tile core."""

import argparse
import os
import sys

from check_floorplan import read_def, read_lef_sizes

LEFS = ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_32x46.lef")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="floorplan DEF, after the scan swap")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--utilization", type=float, default=47.0)
    parser.add_argument("--utilization-margin", type=float, default=1.0, help="percentage points either way")
    parser.add_argument("--aspect", type=float, default=1.6, help="west edge over depth")
    parser.add_argument("--aspect-margin", type=float, default=0.05, help="share either way")
    arguments = parser.parse_args()

    try:
        sizes = read_lef_sizes([os.path.join(arguments.platform, "lef", name) for name in LEFS])
        print(f"reading {arguments.def_file}")
        design = read_def(arguments.def_file)
    except OSError as error:
        print(f"outline check FAIL: cannot read the inputs: {error}")
        return 1
    except AttributeError:
        print("outline check FAIL: a LEF or the DEF lacks a statement it needs (UNITS, DIEAREA, SIZE)")
        return 1
    if not design["rows"] or not design["components"]:
        print("outline check FAIL: no rows or no cells in the DEF")
        return 1
    unknown = sorted({entry[0] for entry in design["components"].values() if entry[0] not in sizes})
    if unknown:
        print(f"outline check FAIL: no LEF size for {unknown[0]}")
        return 1

    # Core from the rows
    x0 = min(row[0] for row in design["rows"])
    y0 = min(row[1] for row in design["rows"])
    x1 = max(row[2] for row in design["rows"])
    y1 = max(row[1] for row in design["rows"]) + 0.27
    depth, height = x1 - x0, y1 - y0

    # Cells and macros, taps left out
    cell_area = macro_area = 0.0
    for master, *_rest in design["components"].values():
        width, tall, kind = sizes[master]
        if kind == "BLOCK":
            macro_area += width * tall
        elif "WELLTAP" not in kind and not master.startswith("TAPCELL"):
            cell_area += width * tall
    utilization = 100.0 * (cell_area + macro_area) / (depth * height)
    aspect = height / depth
    print(f"  core {depth:.2f} um deep, west edge {height:.2f} um, aspect {aspect:.3f}")
    print(f"  cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, utilization {utilization:.2f}%")

    failures = []
    if abs(utilization - arguments.utilization) > arguments.utilization_margin:
        failures.append(f"utilization {utilization:.2f}% is outside {arguments.utilization:g} "
                        f"+/- {arguments.utilization_margin:g}%")
    if abs(aspect / arguments.aspect - 1) > arguments.aspect_margin:
        failures.append(f"aspect {aspect:.3f} is outside {arguments.aspect:g} +/- {100 * arguments.aspect_margin:g}%")
    if failures:
        print("outline check FAIL: " + "; ".join(failures))
        return 1
    print(f"outline check PASS: utilization {utilization:.2f}%, west edge {aspect:.3f} times the depth")
    return 0


if __name__ == "__main__":
    sys.exit(main())

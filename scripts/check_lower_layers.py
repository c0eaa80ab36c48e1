#!/usr/bin/env python3
# Mask comparison of two steppings through M1

"""Compares every GDS layer up to and including M1 between two layouts.

A metal-only change may alter V1 and the layers above it. The check merges the
shapes of each layer at or below the given GDS layer number (19 is M1 in the
kit's map) in both layouts and fails on any area that only one of them has.
"""

import argparse
import sys

import klayout.db as kdb


def layers(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="GDS of the start layout")
    parser.add_argument("--changed", required=True, help="GDS of the changed layout")
    parser.add_argument("--through", type=int, default=19, help="highest GDS layer number that must not change")
    args = parser.parse_args()

    # Read both layouts
    designs = []
    for path in (args.base, args.changed):
        layout = kdb.Layout()
        layout.read(path)
        top = layout.top_cells()
        if len(top) != 1:
            sys.exit(f"check_lower_layers: {path} has {len(top)} top cells")
        designs.append((layout, top[0], layers(layout)))
        print(f"check_lower_layers: read {path}, top cell {top[0].name}", flush=True)

    # Compare each lower layer, merged and flat
    keys = sorted(key for key in set(designs[0][2]) | set(designs[1][2]) if key[0] <= args.through)
    if not keys:
        sys.exit("check_lower_layers: no layer at or below the limit in either layout")
    differing = 0
    for key in keys:
        regions = []
        for layout, top, index in designs:
            region = kdb.Region()
            if key in index:
                region = kdb.Region(top.begin_shapes_rec(index[key]))
            region.merge()
            regions.append(region)
        difference = regions[0] ^ regions[1]
        area = difference.area() * designs[0][0].dbu ** 2
        status = "same" if difference.is_empty() else "DIFFERS"
        print(f"check_lower_layers: layer {key[0]}/{key[1]}: {regions[0].count()} and {regions[1].count()} "
              f"merged shapes, {status}" + ("" if difference.is_empty() else
                                             f", {difference.count()} shapes of {area:.6f} um2"), flush=True)
        if not difference.is_empty():
            box = difference.bbox()
            print(f"check_lower_layers:   first at ({box.left * designs[0][0].dbu:.3f}, "
                  f"{box.bottom * designs[0][0].dbu:.3f}) um")
            differing += 1

    if differing:
        print(f"check_lower_layers FAIL: {differing} of {len(keys)} layers through {args.through} differ")
        sys.exit(1)
    print(f"check_lower_layers PASS: {len(keys)} layers through {args.through} are the same")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Cell models of every threshold flavour from the kit's RVT models."""

import glob
import os
import sys

SUFFIXES = ("R", "L", "SL")


def main():
    if len(sys.argv) != 3:
        print(f"usage: {sys.argv[0]} KIT_MODEL_DIR OUTPUT")
        return 2
    kit_dir, output = sys.argv[1:]
    files = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*.v")))
    empty = os.path.join(kit_dir, "empty.v")
    if len(files) < 5 or not os.path.exists(empty):
        print(f"kit models FAIL: cell models not found in {kit_dir}")
        return 1

    # The kit models RVT only. LVT and SLVT cells have the same function, so each module is repeated under their suffixes.
    os.makedirs(os.path.dirname(output) or ".", exist_ok=True)
    with open(output, "w") as handle:
        for suffix in SUFFIXES:
            for name in files + [empty]:
                handle.write(open(name).read().replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}"))
                handle.write("\n")
    print(f"kit models: {len(files) + 1} files in {len(SUFFIXES)} flavours written to {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

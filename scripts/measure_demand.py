#!/usr/bin/env python3
"""North-south wires, track use and cell area by region and port row of a globally routed layout."""

import argparse
import collections
import csv
import math
import subprocess
import sys

LAYERS = ("M3", "M5", "M7")
REGIONS = ("strip", "channel0", "column0", "channel1", "column1", "channel2", "column2", "control")
# North-south wires of a channel may use the macro column east of it, where M5 and M7 are open
SPANS = {"channel0": ("channel0", "column0"), "channel1": ("channel1", "column1"),
         "channel2": ("channel2", "column2"), "control": ("control",)}
CLASSES = ("registers", "write drivers", "hold buffers", "repair buffers", "clock", "spares", "logic", "taps and ties")


def read_geometry(outline, platform):
    text = subprocess.run(["tclsh", outline, platform, "all"], check=True, capture_output=True, text=True).stdout
    geometry = {}
    for line in text.splitlines():
        key, _, value = line.partition(" ")
        geometry[key] = [float(item) for item in value.split()] if value else []
    return geometry


def region_edges(geometry):
    core_x0, _, core_x1, _ = geometry["core"]
    strip = geometry["strip"][0]
    width = geometry["macro_width"][0]
    halo = geometry["halo"][0]
    columns = geometry["columns"]
    # Each column takes its macro and keep-outs, each channel what lies between
    edges = [core_x0, core_x0 + strip]
    for x in columns:
        edges += [x - halo, x + width + halo]
    edges.append(core_x1)
    return edges


def region_of(x, edges):
    for index in range(len(REGIONS)):
        if edges[index] <= x < edges[index + 1]:
            return REGIONS[index]
    return None


def read_tsv(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def cell_class(name, master, drives_macro):
    if name.startswith("spare_"):
        return "spares"
    if master.startswith(("TAPCELL", "TIE")):
        return "taps and ties"
    if master.startswith(("DFF", "SDF", "DHL", "DLL", "ICG")):
        return "registers" if not master.startswith("ICG") else "clock"
    if name.startswith(("clkbuf", "clkload", "clock_", "trunk", "spine", "macro_clock", "port_clock")):
        return "clock"
    if name.startswith("hold"):
        return "hold buffers"
    if drives_macro == "1":
        return "write drivers"
    if name.startswith(("rebuffer", "split", "wire", "max_", "place", "input", "output", "port_buffer", "gate_clone")):
        return "repair buffers"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dump", required=True, help="folder written by demand_dump.tcl")
    parser.add_argument("--outline", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--congestion", required=True, help="global route congestion report")
    parser.add_argument("--output", required=True, help="CSV of every region and port row")
    parser.add_argument("--density", type=float, required=True, help="cell density at which a region is sized")
    parser.add_argument("--die-depth", type=float, required=True, help="die depth to compare the derived widths with, um")
    arguments = parser.parse_args()

    geometry = read_geometry(arguments.outline, arguments.platform)
    edges = region_edges(geometry)
    core_x0, core_y0, core_x1, core_y1 = geometry["core"]
    rows = int(geometry["port_count"][0])
    row_span = geometry["row_span"][0]
    dbu = 1000.0

    tracks = {row["layer"]: row for row in read_tsv(f"{arguments.dump}/tracks.tsv")}
    guides = read_tsv(f"{arguments.dump}/guides.tsv")
    straps = read_tsv(f"{arguments.dump}/straps.tsv")
    cells = read_tsv(f"{arguments.dump}/cells.tsv")
    table_nets = {row["net"] for row in read_tsv(f"{arguments.dump}/table_nets.tsv")}
    if not guides or not cells or not table_nets or set(tracks) != set(LAYERS):
        print("demand: FAIL, the dump lacks guides, cells or a layer's tracks")
        return 1
    print(f"demand: {len(guides)} guides, {len(cells)} instances, {len(straps)} strap shapes")

    # Vertical congestion over the reserve, by its box
    vertical_overflow = []
    with open(arguments.congestion) as handle:
        kind = None
        for line in handle:
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
            elif "bbox" in line and kind and kind.startswith("Vertical"):
                numbers = [float(item) for item in line.replace("(", " ").replace(")", " ").replace(",", " ").replace("-", " ").split()
                           if item.replace(".", "").isdigit()]
                vertical_overflow.append(numbers[:4])

    # Gcell boundaries: the guides' own grid
    gcell = min(int(guide["y1"]) - int(guide["y0"]) for guide in guides[:1000])
    # Crossings of every gcell boundary, counted by net, layer and x
    spans = collections.defaultdict(list)
    for guide in guides:
        spans[(guide["net"], guide["layer"], int(guide["x0"]))].append((int(guide["y0"]), int(guide["y1"])))
    crossings = collections.Counter()
    for (net, layer, x0), pieces in spans.items():
        tops = {y1 for _, y1 in pieces}
        bottoms = {y0 for y0, _ in pieces}
        region = region_of((x0 + gcell / 2) / dbu, edges)
        boundaries = set(tops & bottoms)
        for y0, y1 in pieces:
            boundaries.update(range(y0 + gcell, y1, gcell))
        for boundary in boundaries:
            crossings[(boundary, layer, region)] += 1
            if net in table_nets:
                crossings[(boundary, layer + "_table", region)] += 1

    # Free tracks of each layer and region at a height, straps taken out
    def free_tracks(layer, region, y):
        pattern = tracks[layer]
        origin, count, step, width = (int(pattern[key]) for key in ("origin", "count", "step", "width"))
        low, high = edges[REGIONS.index(region)] * dbu, edges[REGIONS.index(region) + 1] * dbu
        if layer == "M3" and region.startswith("column"):
            return 0
        blocked = [(int(s["x0"]), int(s["x1"])) for s in straps
                   if s["layer"] == layer and int(s["y0"]) <= y <= int(s["y1"])]
        free = 0
        for index in range(count):
            x = origin + index * step
            if not low <= x < high:
                continue
            # A track is lost where its wire would come within one spacing of a strap
            if any(x0 - step + width / 2 < x < x1 + step - width / 2 for x0, x1 in blocked):
                continue
            free += 1
        return free

    # Cell area by region, port row and class
    area = collections.defaultdict(float)
    for cell in cells:
        if cell["master"].startswith("fakeregfile"):
            continue
        x0, y0, x1, y1 = (int(cell[key]) / dbu for key in ("x0", "y0", "x1", "y1"))
        region = region_of((x0 + x1) / 2, edges)
        row = min(rows - 1, max(0, int(((y0 + y1) / 2 - core_y0) // row_span)))
        area[(region, row, cell_class(cell["name"], cell["master"], cell["drives_macro"]))] += (x1 - x0) * (y1 - y0)

    # Report every region and port row at the boundary of most wires in the row's middle half
    table = []
    for row in range(rows):
        low = core_y0 + (row + 0.25) * row_span
        high = core_y0 + (row + 0.75) * row_span
        boundaries = [b for b in range(int(math.ceil(low * dbu / gcell)) * gcell, int(high * dbu), gcell)]
        for region in REGIONS:
            width = edges[REGIONS.index(region) + 1] - edges[REGIONS.index(region)]
            entry = {"row": row, "region": region, "width_um": round(width, 3)}
            for layer in LAYERS:
                counts = [crossings[(b, layer, region)] for b in boundaries]
                worst = max(range(len(boundaries)), key=lambda i: counts[i])
                entry[f"{layer}_wires"] = counts[worst]
                entry[f"{layer}_tracks"] = free_tracks(layer, region, boundaries[worst])
                if layer == "M3":
                    entry["M3_table_wires"] = crossings[(boundaries[worst], "M3_table", region)]
            overflow = any(box[0] < edges[REGIONS.index(region) + 1] and box[2] > edges[REGIONS.index(region)]
                           and box[1] < core_y0 + (row + 1) * row_span and box[3] > core_y0 + row * row_span
                           for box in vertical_overflow)
            entry["vertical_overflow"] = int(overflow)
            for name in CLASSES:
                entry[name.replace(" ", "_") + "_um2"] = round(area[(region, row, name)], 2)
            table.append(entry)

    with open(arguments.output, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(table[0]))
        writer.writeheader()
        writer.writerows(table)
    print(f"demand: {len(table)} region rows written to {arguments.output}, "
          f"{len(vertical_overflow)} vertical congestion boxes over the reserve")

    # Summary by region: worst row of wires per layer, and cell area per row
    def cell_area(entry):
        return sum(entry[name.replace(" ", "_") + "_um2"] for name in CLASSES)

    print(f"{'region':10} {'width':>7} {'M3 w/t':>10} {'M5 w/t':>10} {'M7 w/t':>10} {'cells/row':>10} {'worst row':>10}")
    for region in REGIONS:
        entries = [e for e in table if e["region"] == region]
        parts = []
        for layer in LAYERS:
            worst = max(entries, key=lambda e: e[f"{layer}_wires"])
            parts.append(f"{worst[f'{layer}_wires']}/{worst[f'{layer}_tracks']}")
        mean = sum(cell_area(e) for e in entries) / rows
        print(f"{region:10} {entries[0]['width_um']:7.3f} {parts[0]:>10} {parts[1]:>10} {parts[2]:>10} "
              f"{mean:10.1f} {max(cell_area(e) for e in entries):10.1f}")

    # Ceiling of each layer: the highest use of a channel or control row with no vertical edge over the reserve
    ceiling = {}
    for layer in LAYERS:
        uses = [e[f"{layer}_wires"] / e[f"{layer}_tracks"] for e in table
                if e["region"] in SPANS and e[f"{layer}_tracks"] and not e["vertical_overflow"]]
        ceiling[layer] = max(uses)
    # Free tracks a micron in the channels and over the columns
    def per_um(layer, kind):
        entries = [e for e in table if e["region"].startswith(kind)]
        return sum(e[f"{layer}_tracks"] for e in entries) / sum(e["width_um"] for e in entries)
    channel_tracks = {layer: per_um(layer, "channel") for layer in LAYERS}
    column_tracks = {layer: per_um(layer, "column") for layer in LAYERS}
    column_width = edges[3] - edges[2]
    print("ceilings: " + ", ".join(f"{layer} {ceiling[layer]:.3f}" for layer in LAYERS)
          + "; free tracks a micron in a channel: " + ", ".join(f"{layer} {channel_tracks[layer]:.1f}" for layer in LAYERS)
          + f"; over a column: M5 {column_tracks['M5']:.1f}, M7 {column_tracks['M7']:.1f}")

    # Width of each region: its worst row of wires at the ceilings, or its mean row of cells at the density
    derived = {}
    print(f"{'region':10} {'wires':>6} {'table':>6} {'wire um':>8} {'cells um2':>10} {'cell um':>8} {'width um':>9}")
    for region, span in SPANS.items():
        entries = [e for e in table if e["region"] == region]
        wire_width = 0.0
        for entry in entries:
            columns = [c for c in table if c["region"] in span[1:] and c["row"] == entry["row"]]
            wires = sum(entry[f"{layer}_wires"] for layer in LAYERS) + sum(c[f"{layer}_wires"] for c in columns for layer in LAYERS)
            over_column = sum(ceiling[layer] * column_tracks[layer] * column_width for layer in ("M5", "M7")) if columns else 0.0
            in_channel = sum(ceiling[layer] * channel_tracks[layer] for layer in LAYERS)
            needed = max(0.0, (wires - over_column) / in_channel)
            if needed > wire_width:
                wire_width, worst = needed, (wires, max(e["M3_table_wires"] for e in entries))
        cells_mean = sum(cell_area(e) for e in entries) / rows
        cell_width = cells_mean / (arguments.density * row_span)
        derived[region] = max(wire_width, cell_width)
        print(f"{region:10} {worst[0]:6d} {worst[1]:6d} {wire_width:8.2f} {cells_mean:10.1f} {cell_width:8.2f} {derived[region]:9.2f}")

    # Compare the sum with what the die depth leaves between the strip and the east edge, keep-outs taken out
    strip = geometry["strip"][0]
    margins = core_x0 + (geometry["die"][2] - core_x1)
    available = arguments.die_depth - margins - strip - 3 * column_width
    total = sum(derived.values())
    print(f"derived: channels and control need {total:.2f} um; a die {arguments.die_depth:.2f} um deep leaves {available:.2f} um "
          f"after the strip ({strip:.2f}), three columns with keep-outs ({column_width:.2f} each) and the margins ({margins:.2f})")
    print(f"derived: die depth {arguments.die_depth - available + total:.2f} um, die area "
          f"{(arguments.die_depth - available + total) * geometry['die'][3]:.0f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())

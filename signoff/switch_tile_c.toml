include = ["signoff/switch_tile.limits.toml", "signoff/bumps.toml"]
name = "switch_tile-c"
design = "design_c.json"

# The constraint audit traces each of the 2,325 ports alone, about 2 s a port on the routed layout
patience = 3

[vars]
synth = "build/stepping_c/synth"
work = "build/flow"

# The changed layout, and the patched RTL synthesized for equivalence
[files]
synth = "$synth/switch_tile.v"
def = "$work/results/asap7/switch_tile/stepping_c/6_final.def"
gds = "$work/results/asap7/switch_tile/stepping_c/6_final.gds"

[frozen]
start = "$work/results/asap7/switch_tile/stepping_b/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M1"]
reason = """stepping C is a metal-only change of the routed stepping B layout, made with spare cells alone.
The spare flop that holds the class rule bit keeps its name, place, cell, clock and scan connections."""

# A metal-only change: no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]
lib = { typical = "build/macro/fakeregfile_32x46.lib" }

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[power]
mode = "func"

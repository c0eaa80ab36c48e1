include = ["signoff/switch_tile_compact.limits.toml", "signoff/bumps.toml"]
design = "design_c.json"

# The constraint audit traces each of the 2,325 ports alone, about 2 s a port on the routed layout
patience = 3

[vars]
synth = "build/compact/synth"
work = "build/flow"
variant = "compact"

[files]
synth = "$synth/switch_tile.v"
def = "$work/results/asap7/switch_tile/$variant/6_final.def"
gds = "$work/results/asap7/switch_tile/$variant/6_final.gds"

# The compact abuts the released port strip: every port and west pin as in the routed stepping A layout
[frozen]
start = "$work/results/asap7/switch_tile/base/6_final.def"
keep = ["ports", "pins", "pin_order"]
except = ["core_clk", "rst_n", "scan_en", "scan_in*", "scan_out*"]
reason = """the compact derivative is a new layout behind the same hardened port strip as the released tile,
so every port and every west pin keeps its name, shape, layer, place and order from the routed stepping A layout.
The south pins are placed by the released rule on the shorter core: the clock under the middle of channel 0,
reset and scan enable at the middle of the edge and the scan pins spread along it, so they move west with the
narrower channels. Stepping A's VSS pin has a fifth M9 strap at x = 105.8 um, east of the compact's 92.88 um die,
which the compact's grid cannot hold. The check reports no supply pin change for it, and an except entry that
matches no change is refused, so no supply strap is listed; the other eight straps are in the same places."""

# The macro view for timing and power is the kit's without its placeholder internal power
# tables (make macro-views), so each macro draws the 1.2 mW of the limits and its leakage.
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

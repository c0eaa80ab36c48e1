include = "signoff/switch_tile.limits.toml"
design = "design.json"

[files]
synth = "build/synth/switch_tile.v"
def = "build/flow/results/asap7/switch_tile/base/6_final.def"
gds = "build/flow/results/asap7/switch_tile/base/6_final.gds"

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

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

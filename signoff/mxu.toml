include = ["signoff/mxu.limits.toml", "flow/mxu/bumps.toml"]
design = "design.json"
related_clocks = [["clk", "aclk"]]
patience = 3

[files]
synth = "build/mxu/synth.v"
odb = "build/mxu/final.odb"
gds = "build/mxu/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en and test_mode low"

[[mode]]
name = "func"
sdc = ["sdc/mxu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/mxu.shift.sdc"]

[[macro]]
name = "mxu_tile"
lef = "build/mxu_tile/mxu_tile.lef"
gds = "build/mxu_tile/final.gds"
lib = { slow = "build/mxu_tile/mxu_tile_slow.lib", typical = "build/mxu_tile/mxu_tile_typical.lib", fast = "build/mxu_tile/mxu_tile_fast.lib" }

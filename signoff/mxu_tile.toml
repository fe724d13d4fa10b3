include = "signoff/mxu_tile.limits.toml"
design = "designs/mxu_tile.json"

[files]
synth = "build/mxu_tile/synth.v"
odb = "build/mxu_tile/final.odb"
gds = "build/mxu_tile/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en low"

[[extra_bench]]
top = "mxu_tile_tb"
files = ["tb/mxu_tb_pkg.sv", "tb/mxu_tile_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2", "+test=capture"]

[[mode]]
name = "func"
sdc = ["sdc/mxu_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/mxu_tile.shift.sdc"]

# the tile's own port budgets: 60% of each cycle belongs to the top
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# the committed hand-off views equal the tile's own (make views-commit)
[[rebuilt]]
committed = "views/mxu_tile.lef"
built = "build/mxu_tile/mxu_tile.lef"

[[rebuilt]]
committed = "views/mxu_tile_*.lib"
built = "build/mxu_tile/mxu_tile_*.lib"

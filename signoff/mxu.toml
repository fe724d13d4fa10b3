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

# The final netlist's structure
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the responses are OKAY (0) or SLVERR (2), so bit 0 of each is always 0 (interface specification, ports)"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the registers are 32 bits wide at word-aligned addresses, and address bits 1:0 are ignored (interface specification, control registers)"

# Each reset pin asserts asynchronously and is released through its domain's two-stage synchronizer; in test mode
# the synchronizer is bypassed and the tester drives the pin as an ordinary input (specification, resets).
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
modes = ["func"]
reason = "rst_n is released through the clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["s_axi_aresetn"]
to = ["u_control_reset_sync.first_stage", "u_control_reset_sync.second_stage"]
modes = ["func"]
reason = "s_axi_aresetn is released through the aclk reset synchronizer"

# review findings planted back
[[fault]]
patch = "faults/r1_weight_path_deep.patch"
fails = "bench:run/test=passes"

[[fault]]
patch = "faults/r2_load_before_full.patch"
fails = "bench:run/test=passes"

[[fault]]
patch = "faults/r3_rvalid_ungated.patch"
fails = "bench:run/test=reset_ctrl"

[[fault]]
patch = "faults/r3_act_ready_ungated.patch"
fails = "bench:run/test=reset_core"

[[fault]]
patch = "faults/r4_fill_count_gated.patch"
fails = "bench:run/test=reset_core"

[[fault]]
patch = "faults/r5_weight_link_not_reset.patch"
fails = "bench:run/test=reset_core"

[[fault]]
patch = "faults/r11_rready_registered.patch"
fails = "bench:run/test=axi"

[[fault]]
patch = "faults/r11_res_ready_registered.patch"
fails = "bench:run/test=pressure"

[[fault]]
patch = "faults/r17_tile_gates_on_test_mode.patch"
fails = "bench:run/test=capture"

[[fault]]
patch = "faults/r18_ready_set_by_reset.patch"
fails = "bench:run/test=reset_release"

# the committed hand-off views equal those that make views writes (make views-commit)
[[rebuilt]]
committed = "views/mxu.lef"
built = "build/mxu/views/mxu.lef"

[[rebuilt]]
committed = "views/mxu_slow.lib"
built = "build/mxu/views/mxu_slow.lib"

[[rebuilt]]
committed = "views/mxu_typical.lib"
built = "build/mxu/views/mxu_typical.lib"

[[rebuilt]]
committed = "views/mxu_fast.lib"
built = "build/mxu/views/mxu_fast.lib"

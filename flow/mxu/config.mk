export DESIGN_NAME = mxu
export PLATFORM = asap7

# hardened tile and SRAM views
MXU_TILE_LEF ?= build/mxu/mxu_tile.lef
MXU_TILE_LIB ?= views/mxu_tile_slow.lib
MXU_TILE_FAST_LIB ?= views/mxu_tile_fast.lib
MXU_TILE_GDS ?= build/mxu_tile/final.gds
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(MXU_TILE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(MXU_TILE_LIB)

# synthesis
export VERILOG_FILES ?= rtl/mxu_pkg.sv rtl/mxu_clock_gate.sv rtl/mxu_reset_sync.sv rtl/mxu_sram.sv \
    rtl/mxu_fill_slice.sv rtl/mxu_fill.sv rtl/mxu_width.sv rtl/mxu_counter.sv rtl/mxu_seq.sv rtl/mxu_wload.sv \
    rtl/mxu_reduce.sv rtl/mxu_result.sv rtl/mxu_regs.sv rtl/mxu.sv
export SDC_FILE = flow/mxu/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
# The top's paths have margin without SLVT, which keeps it clear of the 25% cap and of SLVT leakage.
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Every unit keeps its own module, so that the floorplan can find its cells by name.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# DFFHQx4 has no scan twin. The platform sets this list after the design, so it is overridden here.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
export DONT_USE_CELLS

# floorplan
-include $(WORK_HOME)/outline.mk
export FOOTPRINT_TCL = flow/mxu/pins.tcl
export POST_FLOORPLAN_TCL = flow/mxu/scan.tcl
export MACRO_PLACEMENT_TCL = flow/mxu/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = 1.08 1.08
export PDN_TCL = flow/mxu/pdn.tcl
# fewer supply stacks over the SRAMs, and stacks from the rails to the tiles' halo straps, after the grid is built
export POST_PDN_TCL = flow/mxu/pdn_post.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = flow/mxu/scan_enable.tcl
export POST_GLOBAL_PLACE_TCL = flow/mxu/scan.tcl
export PRE_RESIZE_TCL = flow/mxu/scan_enable.tcl
export POST_DETAIL_PLACE_TCL = flow/mxu/post_place.tcl

# clock tree
# Repairs run at the slow and the fast corner together, each with its own tile view.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(MXU_TILE_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(MXU_TILE_FAST_LIB)
export LAYER_PARASITICS_FILE = flow/mxu/rc.tcl
export PRE_CTS_TCL = flow/mxu/clock.tcl
export POST_CTS_TCL = flow/mxu/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Clusters of at most 16 registers within 20 um: the tree builder's own choice for the capture registers' gated
# trees was 30 within 50 um, which left leaves of 26 to 40 registers along the capture strips and, in top-r7, 66 of
# the 80 register clock pins over the specification's 60 ps of clock slew at TT (up to 84 ps).
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 20
export HOLD_SLACK_MARGIN = 10
export MIN_CLK_ROUTING_LAYER = M4

# routing
export FASTROUTE_TCL = flow/mxu/route.tcl
# every routing session logs that the tile master has no M5 obstruction, and the M6 tracks over a tile
export PRE_GLOBAL_ROUTE_TCL = flow/mxu/route_abstract.tcl
export PRE_DETAIL_ROUTE_TCL = flow/mxu/route_abstract.tcl
export POST_GLOBAL_ROUTE_TCL = flow/mxu/grt.tcl

# finish
export PRE_FINAL_REPORT_TCL = flow/mxu/final.tcl
export ADDITIONAL_GDS = $(MXU_TILE_GDS)
export GDS_ALLOW_EMPTY = fakeram_256x128

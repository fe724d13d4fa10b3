export DESIGN_NAME = mxu_tile
export PLATFORM = asap7

# synthesis
export VERILOG_FILES ?= rtl/mxu_pkg.sv rtl/mxu_clock_gate.sv rtl/mxu_tile.sv
export SDC_FILE = flow/mxu_tile/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# DFFHQx4 has no scan twin. The platform sets this list after the design, so it is overridden here.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
export DONT_USE_CELLS

# floorplan
-include $(WORK_HOME)/outline.mk
export FOOTPRINT_TCL = flow/mxu_tile/pins.tcl
export POST_FLOORPLAN_TCL = flow/mxu_tile/scan.tcl
export PDN_TCL = flow/mxu_tile/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# placement
export LAYER_PARASITICS_FILE = flow/mxu_tile/rc.tcl
export POST_GLOBAL_PLACE_TCL = flow/mxu_tile/scan.tcl
export POST_DETAIL_PLACE_TCL = flow/common/connect.tcl
export PLACE_DENSITY = 0.65

# clock tree
# Repairs run at the slow and the fast corner together, so that hold is fixed where it binds.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export PRE_CTS_TCL = flow/mxu_tile/clock.tcl
export POST_CTS_TCL = flow/mxu_tile/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# routing
export POST_GLOBAL_ROUTE_TCL = flow/common/connect.tcl

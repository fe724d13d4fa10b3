FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
NUM_CORES = 8
TOP_CORES = 12

# a stage repeats exactly only with the same tools and thread count, so both are part of its key
export NUM_CORES
TOOLS_KEY := $(shell yosys -V) openroad $(shell openroad -version)
export STAGE_KEY := $(TOOLS_KEY) cores $(NUM_CORES)
TOP_KEY := $(TOOLS_KEY) cores $(TOP_CORES)

.PHONY: all tile
all: tile
tile: mxu_tile-finish mxu_tile-views

# block settings
config = flow/$(1)/config.mk
setting = $(shell $(MAKE) -s --no-print-directory -f scripts/flow/print.mk CONFIG=$(call config,$(1)) VARIABLE=$(2))
work = $(BUILD)/$(1)
results = $(BUILD)/$(1)/results/asap7/$(1)/base
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(call config,$(1)) WORK_HOME=$(call work,$(1))
stage = scripts/flow/stage $(call work,$(1))/$(2).stamp

# mxu_tile
TILE_RTL := $(call setting,mxu_tile,VERILOG_FILES)
TILE_SDC := flow/mxu_tile/flow.sdc sdc/mxu_tile.func.sdc sdc/mxu_tile.shift.sdc
TILE_SCAN := flow/mxu_tile/scan.tcl flow/common/scan.tcl flow/common/connect.tcl
TILE_REPORTS := flow/common/report.tcl flow/mxu_tile/report.tcl flow/mxu_tile/rc.tcl

.PHONY: mxu_tile-synth mxu_tile-floorplan mxu_tile-place mxu_tile-cts mxu_tile-route mxu_tile-finish mxu_tile-views
.PHONY: clean-mxu_tile

mxu_tile-synth:
	@$(call stage,mxu_tile,synth) $(call results,mxu_tile)/1_synth.odb \
	    $(TILE_RTL) $(call config,mxu_tile) $(TILE_SDC) $(TILE_REPORTS) -- \
	    sh -c '$(call orfs,mxu_tile) do-yosys-canonicalize do-yosys do-1_synth && \
	        cp $(call results,mxu_tile)/1_2_yosys.v $(call work,mxu_tile)/synth.v && \
	        $(call orfs,mxu_tile) run RUN_SCRIPT=flow/mxu_tile/report.tcl RUN_LOG_NAME_STEM=1_4_report \
	            REPORT_STAGE=synth'

mxu_tile-floorplan: mxu_tile-synth
	@$(call stage,mxu_tile,floorplan) $(call results,mxu_tile)/2_floorplan.odb \
	    $(call work,mxu_tile)/synth.stamp $(call config,mxu_tile) $(TILE_SDC) $(TILE_SCAN) \
	    flow/mxu_tile/floorplan.tcl flow/mxu_tile/pins.tcl flow/mxu_tile/pdn.tcl -- \
	    sh -c '$(call orfs,mxu_tile) run RUN_SCRIPT=flow/mxu_tile/floorplan.tcl RUN_LOG_NAME_STEM=2_0_outline && \
	        $(call orfs,mxu_tile) do-floorplan'

mxu_tile-place: mxu_tile-floorplan
	@$(call stage,mxu_tile,place) $(call results,mxu_tile)/3_place.odb \
	    $(call work,mxu_tile)/floorplan.stamp $(call config,mxu_tile) $(TILE_SCAN) $(TILE_REPORTS) -- \
	    sh -c '$(call orfs,mxu_tile) do-place && \
	        cp $(call results,mxu_tile)/3_place.odb $(call work,mxu_tile)/placed.odb && \
	        $(call orfs,mxu_tile) run RUN_SCRIPT=flow/mxu_tile/report.tcl RUN_LOG_NAME_STEM=3_7_report \
	            REPORT_STAGE=place'

mxu_tile-cts: mxu_tile-place
	@$(call stage,mxu_tile,cts) $(call results,mxu_tile)/4_cts.odb \
	    $(call work,mxu_tile)/place.stamp $(call config,mxu_tile) $(TILE_SDC) flow/mxu_tile/clock.tcl $(TILE_REPORTS) -- \
	    sh -c '$(call orfs,mxu_tile) do-cts && \
	        $(call orfs,mxu_tile) run RUN_SCRIPT=flow/mxu_tile/report.tcl RUN_LOG_NAME_STEM=4_2_report \
	            REPORT_STAGE=cts'

mxu_tile-route: mxu_tile-cts
	@$(call stage,mxu_tile,route) $(call results,mxu_tile)/5_route.odb \
	    $(call work,mxu_tile)/cts.stamp $(call config,mxu_tile) -- \
	    $(call orfs,mxu_tile) do-route

mxu_tile-finish: mxu_tile-route
	@$(call stage,mxu_tile,finish) $(call work,mxu_tile)/final.gds \
	    $(call work,mxu_tile)/route.stamp $(call config,mxu_tile) -- \
	    sh -c '$(call orfs,mxu_tile) do-finish do-gds && \
	        cp $(call results,mxu_tile)/6_final.odb $(call work,mxu_tile)/final.odb && \
	        cp $(call results,mxu_tile)/6_final.gds $(call work,mxu_tile)/final.gds'

# The tile's views are written from its finished database. TILE_VIEWS_FROM = place gives views of the placed tile,
# for the landing checks, which do not route the tile.
TILE_VIEWS_FROM ?= final
ifeq ($(TILE_VIEWS_FROM),final)
tile_view_stage := finish
else
tile_view_stage := place
endif

# one session a corner, so that each view keeps its own corner's delays
mxu_tile-views: mxu_tile-$(tile_view_stage)
	@$(call stage,mxu_tile,views) $(call work,mxu_tile)/mxu_tile_fast.lib \
	    $(call work,mxu_tile)/$(tile_view_stage).stamp sdc/mxu_tile.func.sdc flow/mxu_tile/views.tcl \
	    flow/mxu_tile/rc.tcl -- \
	    sh -c 'for view in slow:WC typical:TC fast:BC; do \
	        $(call orfs,mxu_tile) run RUN_SCRIPT=flow/mxu_tile/views.tcl RUN_LOG_NAME_STEM=views_$${view%:*} \
	            VIEW=$${view%:*} CORNER=$${view#*:} VIEWS_FROM=$(TILE_VIEWS_FROM) || exit 1; done'

clean-mxu_tile:
	rm -rf $(call work,mxu_tile)
include flow/mxu/rules.mk
include scripts/checks.mk
include scripts/views/views.mk

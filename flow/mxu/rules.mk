# mxu
TOP_RTL := $(call setting,mxu,VERILOG_FILES)
TOP_SDC := flow/mxu/flow.sdc sdc/mxu.func.sdc sdc/mxu.shift.sdc
TOP_VIEWS := MXU_TILE_LEF=$(call work,mxu_tile)/mxu_tile.lef MXU_TILE_LIB=$(call work,mxu_tile)/mxu_tile_slow.lib
TOP_FLOORPLAN := flow/mxu/geometry.tcl flow/mxu/outline.tcl flow/mxu/pins.tcl flow/mxu/macros.tcl flow/mxu/pdn.tcl \
    flow/mxu/bumps.tcl
TOP_SCAN := flow/mxu/scan.tcl flow/common/scan.tcl
TOP_PLACE := flow/mxu/scan_enable.tcl flow/mxu/post_place.tcl
TOP_REPORTS := flow/common/report.tcl flow/mxu/report.tcl flow/mxu/picture.py
top_orfs = $(call orfs,mxu) $(TOP_VIEWS)

.PHONY: top mxu-synth mxu-floorplan mxu-place clean-mxu
top: mxu-place

mxu-synth: mxu_tile-views
	@$(call stage,mxu,synth) $(call results,mxu)/1_synth.odb \
	    $(call work,mxu_tile)/views.stamp $(TOP_RTL) $(call config,mxu) $(TOP_SDC) $(TOP_REPORTS) -- \
	    sh -c '$(top_orfs) do-yosys-canonicalize do-yosys do-1_synth && \
	        cp $(call results,mxu)/1_2_yosys.v $(call work,mxu)/synth.v && \
	        $(top_orfs) run RUN_SCRIPT=flow/mxu/report.tcl RUN_LOG_NAME_STEM=1_4_report REPORT_STAGE=synth'

# The sign-off configuration reads the bump map from flow/mxu/bumps.toml, so the floorplan stops when that file
# no longer matches the grid.
mxu-floorplan: mxu-synth
	@$(call stage,mxu,floorplan) $(call results,mxu)/2_floorplan.odb \
	    $(call work,mxu)/synth.stamp $(call config,mxu) $(TOP_SDC) $(TOP_SCAN) $(TOP_FLOORPLAN) flow/mxu/bumps.toml -- \
	    sh -c '$(top_orfs) run RUN_SCRIPT=flow/mxu/outline.tcl RUN_LOG_NAME_STEM=2_0_outline && \
	        $(top_orfs) do-floorplan && \
	        $(top_orfs) run RUN_SCRIPT=flow/mxu/bumps.tcl RUN_LOG_NAME_STEM=2_5_bumps && \
	        { cmp -s $(call work,mxu)/bumps.toml flow/mxu/bumps.toml || \
	            { echo "flow/mxu/bumps.toml differs from the floorplan: copy $(call work,mxu)/bumps.toml"; exit 1; }; }'

mxu-place: mxu-floorplan
	@$(call stage,mxu,place) $(call results,mxu)/3_place.odb \
	    $(call work,mxu)/floorplan.stamp $(call config,mxu) $(TOP_SCAN) $(TOP_PLACE) $(TOP_REPORTS) -- \
	    sh -c '$(top_orfs) do-place && \
	        cp $(call results,mxu)/3_place.odb $(call work,mxu)/placed.odb && \
	        $(top_orfs) run RUN_SCRIPT=flow/mxu/report.tcl RUN_LOG_NAME_STEM=3_7_report REPORT_STAGE=place'

clean-mxu:
	rm -rf $(call work,mxu)

# mxu
TOP_RTL := $(call setting,mxu,VERILOG_FILES)
TOP_SDC := flow/mxu/flow.sdc sdc/mxu.func.sdc sdc/mxu.shift.sdc
# The top is built on the tile's committed hand-off views, so it need not wait for the tile. Sign-off holds them
# to the views of the rebuilt tile ([[rebuilt]] in signoff/mxu_tile.toml), and the ECO merges the rebuilt tile's GDS.
TILE_VIEWS := views
TOP_VIEWS := MXU_TILE_LEF=$(call work,mxu)/mxu_tile.lef MXU_TILE_LIB=$(TILE_VIEWS)/mxu_tile_slow.lib \
    MXU_TILE_FAST_LIB=$(TILE_VIEWS)/mxu_tile_fast.lib MXU_TILE_GDS=$(call work,mxu_tile)/final.gds
TOP_FLOORPLAN := flow/mxu/geometry.tcl flow/mxu/outline.tcl flow/mxu/pins.tcl flow/mxu/macros.tcl flow/mxu/pdn.tcl flow/mxu/pdn_post.tcl flow/mxu/supply.tcl \
    flow/mxu/bumps.tcl flow/mxu/route.tcl
TOP_SCAN := flow/mxu/scan.tcl flow/common/scan.tcl
TOP_PLACE := flow/mxu/scan_enable.tcl flow/mxu/post_place.tcl
TOP_REPORTS := flow/common/report.tcl flow/mxu/report.tcl flow/mxu/picture.py
top_orfs = $(call orfs,mxu) $(TOP_VIEWS) NUM_CORES=$(TOP_CORES)
top_stage = STAGE_KEY='$(TOP_KEY)' $(call stage,mxu,$(1))

.PHONY: top mxu-synth mxu-floorplan mxu-place mxu-cts mxu-route mxu-finish mxu-eco mxu-eco-final mxu-eco-trim clean-mxu
top: mxu-eco-trim

mxu-synth:
	@$(call top_stage,synth) $(call results,mxu)/1_synth.odb \
	    $(addprefix $(TILE_VIEWS)/mxu_tile,.lef _slow.lib _fast.lib) $(TOP_RTL) $(call config,mxu) $(TOP_SDC) $(TOP_REPORTS) \
	    flow/mxu/tile_lef.py -- \
	    sh -c 'mkdir -p $(call work,mxu) && \
	        python3 flow/mxu/tile_lef.py $(TILE_VIEWS)/mxu_tile.lef $(call work,mxu)/mxu_tile.lef \
	            $(call work,mxu)/tile_m5.tcl && \
	        $(top_orfs) do-yosys-canonicalize do-yosys do-1_synth && \
	        cp $(call results,mxu)/1_2_yosys.v $(call work,mxu)/synth.v && \
	        $(top_orfs) run RUN_SCRIPT=flow/mxu/report.tcl RUN_LOG_NAME_STEM=1_4_report REPORT_STAGE=synth'

# The sign-off configuration reads the bump map from flow/mxu/bumps.toml, so the floorplan stops when that file
# no longer matches the grid.
mxu-floorplan: mxu-synth
	@$(call top_stage,floorplan) $(call results,mxu)/2_floorplan.odb \
	    $(call work,mxu)/synth.stamp $(call config,mxu) $(TOP_SDC) $(TOP_SCAN) $(TOP_FLOORPLAN) flow/mxu/bumps.toml -- \
	    sh -c '$(top_orfs) run RUN_SCRIPT=flow/mxu/outline.tcl RUN_LOG_NAME_STEM=2_0_outline && \
	        $(top_orfs) do-floorplan && \
	        $(top_orfs) run RUN_SCRIPT=flow/mxu/bumps.tcl RUN_LOG_NAME_STEM=2_5_bumps && \
	        { cmp -s $(call work,mxu)/bumps.toml flow/mxu/bumps.toml || \
	            { echo "flow/mxu/bumps.toml differs from the floorplan: copy $(call work,mxu)/bumps.toml"; exit 1; }; }'

mxu-place: mxu-floorplan
	@$(call top_stage,place) $(call results,mxu)/3_place.odb \
	    $(call work,mxu)/floorplan.stamp $(call config,mxu) $(TOP_SCAN) $(TOP_PLACE) $(TOP_REPORTS) -- \
	    sh -c '$(top_orfs) do-place && \
	        cp $(call results,mxu)/3_place.odb $(call work,mxu)/placed.odb && \
	        $(top_orfs) run RUN_SCRIPT=flow/mxu/report.tcl RUN_LOG_NAME_STEM=3_7_report REPORT_STAGE=place'

mxu-cts: mxu-place
	@$(call top_stage,cts) $(call results,mxu)/4_cts.odb \
	    $(call work,mxu)/place.stamp $(call config,mxu) $(TOP_SDC) flow/mxu/clock.tcl flow/mxu/clock_leaves.tcl flow/mxu/eco_procs.tcl flow/mxu/rc.tcl $(TOP_REPORTS) -- \
	    sh -c '$(top_orfs) do-cts && \
	        $(top_orfs) run RUN_SCRIPT=flow/mxu/report.tcl RUN_LOG_NAME_STEM=4_2_report REPORT_STAGE=cts'

# The stock repair after global routing is replaced by flow/mxu/grt.tcl: the stock one bars the delay cells again
# and repaired hold with buffers alone, which took over 40 minutes in top-r3.
mxu-route: mxu-cts
	@$(call top_stage,route) $(call results,mxu)/5_route.odb \
	    $(call work,mxu)/cts.stamp $(call config,mxu) flow/mxu/grt.tcl flow/mxu/route_abstract.tcl flow/mxu/eco_procs.tcl -- \
	    $(top_orfs) do-route SKIP_INCREMENTAL_REPAIR=1

# The finish stage keeps its database and parasitics as the ECO's starting point.
mxu-finish: mxu-route
	@$(call top_stage,finish) $(call work,mxu)/routed.odb \
	    $(call work,mxu)/route.stamp $(call config,mxu) flow/mxu/final.tcl -- \
	    sh -c '$(top_orfs) do-finish && \
	        cp $(call results,mxu)/6_final.spef $(call work,mxu)/routed.spef && \
	        cp $(call results,mxu)/6_final.odb $(call work,mxu)/routed.odb'

# The ECO (flow/mxu/eco.tcl) mends the routed database on extracted parasitics: by threshold-voltage swaps, which
# need no routing, with delay cells for any hold miss that is left (ECO_MODE = swap_hold), or by a repair round
# (ECO_MODE = repair, as in top-r16). After cells are placed, a routing session (flow/mxu/eco_route.tcl) routes every
# signal net again from the global routes. The final report
# extracts the result again, and the tile's GDS is merged into the top's. The SRAM model has no GDS, and its cells
# stay empty. The settings are part of the stage's key.
ECO_SETTINGS := ECO_MODE=swap_hold ECO_SETUP_MARGIN=12 ECO_HOLD_MARGIN=10 ECO_HOLD_CELL_MARGIN=4 \
    CORNERS="slow typical fast" \
    TYPICAL_LIB_FILES="\$$(TC_NLDM_LIB_FILES) \$$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(TILE_VIEWS)/mxu_tile_typical.lib"
mxu-eco: mxu-finish mxu_tile-finish
	@STAGE_KEY='$(TOP_KEY) $(ECO_SETTINGS)' $(call stage,mxu,eco) $(call work,mxu)/final.gds \
	    $(call work,mxu)/finish.stamp $(call config,mxu) $(TOP_SDC) flow/mxu/eco.tcl flow/mxu/eco_route.tcl \
	    flow/mxu/vt_swap.tcl flow/mxu/eco_procs.tcl flow/mxu/clock_leaves.tcl flow/mxu/port_skew.tcl flow/mxu/route.tcl flow/mxu/rc.tcl \
	    flow/mxu/final.tcl $(call work,mxu_tile)/finish.stamp -- \
	    sh -c '$(top_orfs) run RUN_SCRIPT=flow/mxu/eco.tcl RUN_LOG_NAME_STEM=7_eco $(ECO_SETTINGS) && \
	        { test ! -f $(call results,mxu)/7_swapped.odb || \
	            $(top_orfs) run RUN_SCRIPT=flow/mxu/eco.tcl RUN_LOG_NAME_STEM=7_eco_cells $(ECO_SETTINGS) \
	                ECO_INPUT=$(call results,mxu)/7_swapped.odb; } && \
	        { test ! -f $(call results,mxu)/7_eco.odb || \
	            $(top_orfs) run RUN_SCRIPT=flow/mxu/eco_route.tcl RUN_LOG_NAME_STEM=7_eco_route $(ECO_SETTINGS); } && \
	        $(top_orfs) do-6_final.sdc do-6_report do-gds && \
	        cp $(call results,mxu)/6_final.odb $(call work,mxu)/final.odb && \
	        cp $(call results,mxu)/6_final.gds $(call work,mxu)/final.gds'

# The ECO's last round (flow/mxu/eco_final.tcl) swaps cells on the rerouted database and its extraction, which the
# ECO stage leaves as 6_final.odb and 6_final.spef. Both are kept under the ECO stage's key, so that the round
# always starts from the ECO's result.
mxu-eco-final: mxu-eco
	@STAGE_KEY='$(TOP_KEY) $(ECO_SETTINGS)' $(call stage,mxu,eco_final) $(call work,mxu)/final.gds \
	    $(call work,mxu)/eco.stamp $(call config,mxu) $(TOP_SDC) flow/mxu/eco_final.tcl flow/mxu/vt_swap.tcl \
	    flow/mxu/eco_procs.tcl flow/mxu/rc.tcl flow/mxu/final.tcl -- \
	    sh -c 'key=$$(cut -c1-16 $(call work,mxu)/eco.stamp) && rerouted=$(call work,mxu)/rerouted_$$key && \
	        { test -f $$rerouted.odb || { cp $(call results,mxu)/6_final.odb $$rerouted.odb && \
	            cp $(call results,mxu)/6_final.spef $$rerouted.spef; }; } && \
	        $(top_orfs) run RUN_SCRIPT=flow/mxu/eco_final.tcl RUN_LOG_NAME_STEM=7_eco_final $(ECO_SETTINGS) \
	            ECO_FINAL_DB=$$rerouted.odb ECO_FINAL_SPEF=$$rerouted.spef && \
	        $(top_orfs) do-6_final.sdc do-6_report do-gds && \
	        cp $(call results,mxu)/6_final.odb $(call work,mxu)/final.odb && \
	        cp $(call results,mxu)/6_final.gds $(call work,mxu)/final.gds'

# The ECO's trim round (flow/mxu/eco_trim.tcl) mends what swaps cannot, on the last swaps' database and extraction,
# kept under that stage's key: it swaps slow RVT drivers to LVT, gives far register clock pins a copy of their leaf
# buffer, puts a delay cell ahead of port paths short of hold and delay cells ahead of the endpoints of paths that
# leave a tile short of hold, and flow/mxu/eco_trim_route.tcl routes every signal net again, with the tiles on a
# copy of their master without the M5 obstruction (mxu_tile_open.lef).
ECO_TRIM_SETTINGS := ECO_TRIM_SLEW=300 ECO_TRIM_CLOCK_SLEW=55 ECO_TRIM_PORT_HOLD=10 ECO_TRIM_TILE_HOLD=12 \
    ECO_TRIM_TILE_SETUP=100 ECO_TRIM_DELAY_CELL=HB1xp67_ASAP7_75t_R
mxu-eco-trim: mxu-eco-final
	@STAGE_KEY='$(TOP_KEY) $(ECO_SETTINGS) $(ECO_TRIM_SETTINGS)' $(call stage,mxu,eco_trim) $(call work,mxu)/final.gds \
	    $(call work,mxu)/eco_final.stamp $(call config,mxu) $(TOP_SDC) flow/mxu/eco_trim.tcl flow/mxu/eco_trim_route.tcl \
	    flow/mxu/vt_swap.tcl flow/mxu/eco_procs.tcl flow/mxu/clock_leaves.tcl flow/mxu/route.tcl flow/mxu/rc.tcl \
	    flow/mxu/final.tcl -- \
	    sh -c 'key=$$(cut -c1-16 $(call work,mxu)/eco_final.stamp) && swapped=$(call work,mxu)/swapped_$$key && \
	        { test -f $$swapped.odb || { cp $(call results,mxu)/6_final.odb $$swapped.odb && \
	            cp $(call results,mxu)/6_final.spef $$swapped.spef; }; } && \
	        sed -e "s/^MACRO mxu_tile$$/MACRO mxu_tile_open/" -e "s/^END mxu_tile$$/END mxu_tile_open/" \
	            -e "s/^  FOREIGN mxu_tile /  FOREIGN mxu_tile_open /" \
	            $(call work,mxu)/mxu_tile.lef > $(call work,mxu)/mxu_tile_open.lef && \
	        $(top_orfs) run RUN_SCRIPT=flow/mxu/eco_trim.tcl RUN_LOG_NAME_STEM=7_eco_trim $(ECO_SETTINGS) \
	            $(ECO_TRIM_SETTINGS) ECO_TRIM_DB=$$swapped.odb ECO_TRIM_SPEF=$$swapped.spef && \
	        $(top_orfs) run RUN_SCRIPT=flow/mxu/eco_trim_route.tcl RUN_LOG_NAME_STEM=7_eco_trim_route \
	            ECO_TRIM_OPEN_LEF=$(call work,mxu)/mxu_tile_open.lef && \
	        $(top_orfs) do-6_final.sdc do-6_report do-gds && \
	        cp $(call results,mxu)/6_final.odb $(call work,mxu)/final.odb && \
	        cp $(call results,mxu)/6_final.gds $(call work,mxu)/final.gds'

clean-mxu:
	rm -rf $(call work,mxu)

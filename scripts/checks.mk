# The project's own simulation checks. They read the databases and netlists that the flow targets leave under
# build/ and never start the flow, so a missing input fails the check and names the target that builds it.
CHECKS := $(BUILD)/checks

# the furthest stage of a level that exists
latest_db = $(firstword $(wildcard $(call work,$(1))/final.odb $(call results,$(1))/5_route.odb \
    $(call results,$(1))/4_cts.odb $(call work,$(1))/placed.odb))

CHECK_TILE_DB ?= $(call latest_db,mxu_tile)
CHECK_TOP_DB ?= $(call latest_db,mxu)
XRESET_TILE_NETLIST ?= $(call work,mxu_tile)/synth.v
XRESET_TOP_NETLIST ?= $(call work,mxu)/synth.v

.PHONY: check-scan-tile check-scan-top check-xreset check-capture-fault check-flat check-ir-total check-selftest \
    check-clock-gate-slew

check-scan-tile:
	@test -n "$(CHECK_TILE_DB)" || { echo "$@: FAIL no placed database of mxu_tile (make mxu_tile-place)"; exit 1; }
	@python3 scripts/scan_shift/scan_shift.py mxu_tile $(CHECK_TILE_DB) --out $(CHECKS)/scan_mxu_tile --name $@

check-scan-top:
	@test -n "$(CHECK_TILE_DB)" || { echo "$@: FAIL no placed database of mxu_tile (make mxu_tile-place)"; exit 1; }
	@test -n "$(CHECK_TOP_DB)" || { echo "$@: FAIL no placed database of mxu (make mxu-place)"; exit 1; }
	@python3 scripts/scan_shift/scan_shift.py mxu $(CHECK_TOP_DB) --tile $(CHECK_TILE_DB) --out $(CHECKS)/scan_mxu \
	    --name $@

# Both netlists are required by default. Setting a netlist variable empty leaves that simulation out, and the
# check then lists only what it ran.
check-xreset:
	@python3 scripts/reset_xcheck/xreset.py --out $(CHECKS)/xreset --name $@ \
	    $(if $(XRESET_TILE_NETLIST),--tile-netlist $(XRESET_TILE_NETLIST)) \
	    $(if $(XRESET_TOP_NETLIST),--top-netlist $(XRESET_TOP_NETLIST))

# a good tile and one with column 5's weight gate enable stuck at 0, both in capture
check-capture-fault:
	@python3 scripts/capture_fault/capture_fault.py --out $(CHECKS)/capture_fault --name $@

# flat timing of the eight tile copies under the top, from the final netlists and parasitics of both levels
check-flat:
	@python3 scripts/flat_timing/flat_timing.py --out $(CHECKS)/flat_timing --name $@ \
	    --tile-netlist $(call results,mxu_tile)/6_final.v --tile-spef $(call results,mxu_tile)/6_final.spef \
	    --top-netlist $(call results,mxu)/6_final.v --top-spef $(call results,mxu)/6_final.spef \
	    --tile-report $(BUILD)/signoff/mxu_tile/report.json

# static drop of both levels on each rail, from their sign-off reports
check-ir-total:
	@python3 scripts/ir_total.py --tile $(BUILD)/signoff/mxu_tile/report.json --top $(BUILD)/signoff/mxu/report.json \
	    --name $@

# clock slew at every clock-gate CLK pin of each level at TT, on its final database and extraction; sign-off holds
# only the register clock pins to the specification's 60 ps
check-clock-gate-slew:
	@failed=0; \
	python3 scripts/clock_gate_slew.py mxu_tile --odb $(call work,mxu_tile)/final.odb \
	    --spef $(call results,mxu_tile)/6_final.spef --out $(CHECKS)/clock_gate_slew/mxu_tile --name $@-mxu_tile || failed=1; \
	python3 scripts/clock_gate_slew.py mxu --odb $(call work,mxu)/final.odb --spef $(call results,mxu)/6_final.spef \
	    --tile-lib $(call work,mxu_tile)/mxu_tile_typical.lib --out $(CHECKS)/clock_gate_slew/mxu --name $@-mxu || failed=1; \
	exit $$failed

# each bad input must make its check fail for the expected reason
check-selftest:
	@test -n "$(CHECK_TILE_DB)" || { echo "$@: FAIL no placed database of mxu_tile (make mxu_tile-place)"; exit 1; }
	@failed=0; \
	python3 tests/checks/scan_bad_netlist.py $(CHECK_TILE_DB) --out $(CHECKS)/selftest/scan || failed=1; \
	tests/checks/xreset_bad_rtl.sh $(CHECKS)/selftest/xreset || failed=1; \
	scripts/capture_fault/old_test_enable.sh $(CHECKS)/selftest/capture_fault || failed=1; \
	python3 tests/checks/flat_bad_inputs.py $(CHECK_TILE_DB) --top-netlist $(call work,mxu)/synth.v \
	    --out $(CHECKS)/selftest/flat || failed=1; \
	tests/checks/ir_bad_report.sh $(CHECKS)/selftest/ir || failed=1; \
	python3 tests/checks/clock_gate_slew_bad_tree.py $(call work,mxu_tile)/placed.odb \
	    --out $(CHECKS)/selftest/clock_gate_slew || failed=1; \
	if [ $$failed -eq 0 ]; then echo "$@: PASS"; else echo "$@: FAIL a bad input was not refused as expected"; exit 1; fi

# The whole sign-off: both levels rebuilt to GDS, the sign-off command on each level, then the project's own checks
# on the finished layouts. Every step runs, and the target fails if any of them failed. It takes hours.
SIGNOFF_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SIGNOFF_CORES = 12
.PHONY: signoff
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory tile top views || failed="$$failed build"; \
	signoff run signoff/mxu_tile.toml -j $(SIGNOFF_CORES) || failed="$$failed signoff:mxu_tile"; \
	signoff run signoff/mxu.toml -j $(SIGNOFF_CORES) || failed="$$failed signoff:mxu"; \
	for check in check-scan-tile check-scan-top check-xreset check-capture-fault check-flat check-ir-total \
	    check-clock-gate-slew check-views check-selftest check-views-selftest check-views-sdc-selftest check-formal; do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	for level in mxu_tile mxu; do \
	    openroad -python -exit -no_splash scripts/check_floorplan.py $$level $(BUILD)/$$level/placed.odb \
	        --floorplan $(BUILD)/$$level/results/asap7/$$level/base/2_floorplan.odb \
	        --config flow/$$level/config.mk || failed="$$failed floorplan:$$level"; \
	    python3 scripts/slvt_share.py $(BUILD)/$$level/final.odb || failed="$$failed slvt:$$level"; \
	done; \
	python3 scripts/reduction_stages.py $(BUILD)/mxu/synth.v --liberty $(SIGNOFF_LIB)/asap7sc7p5t_*_LVT_SS_nldm_2*.lib* \
	    $(SIGNOFF_LIB)/asap7sc7p5t_*_RVT_SS_nldm_2*.lib* $(SIGNOFF_LIB)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib* \
	    $(SIGNOFF_LIB)/fakeram_256x128.lib $(BUILD)/mxu_tile/mxu_tile_slow.lib || failed="$$failed reduction"; \
	if [ -z "$$failed" ]; then echo "$@: PASS"; else echo "$@: FAIL$$failed"; exit 1; fi

include tests/formal/formal.mk

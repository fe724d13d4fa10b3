# Hand-off views of the top, written from the signed-off database that `make top` leaves in $(BUILD)/mxu. The
# targets never start the flow, so a missing database fails them and names the target that builds it.
VIEWS := $(call work,mxu)/views
VIEWS_WORK := $(call work,mxu)/views_work
VIEWS_CHECKS := $(BUILD)/checks/views
VIEWS_TOP := mxu.lef mxu_slow.lib mxu_typical.lib mxu_fast.lib
VIEWS_TILE := mxu_tile.lef mxu_tile_slow.lib mxu_tile_typical.lib mxu_tile_fast.lib
VIEWS_LARGE := mxu.v mxu_supply.v mxu_slow.spef mxu_typical.spef mxu_fast.spef mxu.func.sdc mxu.shift.sdc mxu.gds

# a session on the signed-off top at one corner, with the tile's view of that corner
views_orfs = $(call orfs,mxu) MXU_TILE_LEF=$(call work,mxu)/mxu_tile.lef MXU_TILE_GDS=$(call work,mxu_tile)/final.gds \
    VIEWS_DB=$(call work,mxu)/final.odb VIEWS_DIR=$(VIEWS) VIEWS_WORK=$(VIEWS_WORK)

# a session on the signed-off top at SS and FF together, on the parasitics of the slow and the fast view, that writes
# one mode's constraints with their reference registers resolved and times them against the source file
views_constraints = $(views_orfs) NUM_CORES=1 MXU_TILE_LIB=$(call work,mxu_tile)/mxu_tile_slow.lib \
    MXU_TILE_FAST_LIB=$(call work,mxu_tile)/mxu_tile_fast.lib run RUN_SCRIPT=flow/mxu/views.tcl VIEW=constraints

.PHONY: views views-commit check-views check-views-selftest check-views-sdc-selftest

# one session a corner, so that each view keeps its own corner's delays
views:
	@test -f $(call work,mxu)/final.odb -a -f $(call work,mxu)/final.gds || \
	    { echo "views: FAIL no signed-off top in $(call work,mxu) (make top)"; exit 1; }
	@for view in $(VIEWS_TILE); do test -f $(call work,mxu_tile)/$$view || \
	    { echo "views: FAIL $(call work,mxu_tile)/$$view is missing (make tile)"; exit 1; }; done
	@$(call stage,mxu,views) $(VIEWS)/MANIFEST \
	    $(call work,mxu)/final.odb $(call work,mxu)/final.gds $(addprefix $(call work,mxu_tile)/,$(VIEWS_TILE)) \
	    $(call config,mxu) sdc/mxu.func.sdc sdc/mxu.shift.sdc /opt/signoff/sdc.tcl flow/mxu/views.tcl \
	    scripts/views/abstract.py scripts/views/manifest.py -- \
	    sh -c 'rm -rf $(VIEWS) $(VIEWS_WORK) && mkdir -p $(VIEWS) $(VIEWS_WORK) && \
	        for view in slow:WC typical:TC fast:BC; do \
	            $(views_orfs) MXU_TILE_LIB=$(call work,mxu_tile)/mxu_tile_$${view%:*}.lib run \
	                RUN_SCRIPT=flow/mxu/views.tcl RUN_LOG_NAME_STEM=views_$${view%:*} VIEW=$${view%:*} \
	                CORNER=$${view#*:} || exit 1; \
	        done && \
	        python3 scripts/views/abstract.py $(VIEWS_WORK)/abstract.lef $(VIEWS_WORK)/straps.tsv $(VIEWS)/mxu.lef && \
	        pids="" && \
	        for mode in func shift; do \
	            $(views_constraints) RUN_LOG_NAME_STEM=views_$$mode VIEWS_MODE=$$mode \
	                VIEWS_SDC=$(VIEWS)/mxu.$$mode.sdc VIEWS_COMPARE=$(VIEWS_WORK)/mxu.$$mode.tsv \
	                > $(VIEWS_WORK)/constraints_$$mode.log 2>&1 & pids="$$pids $$!"; \
	        done && \
	        failed=0 && for pid in $$pids; do wait $$pid || failed=1; done && \
	        grep -h "views: " $(VIEWS_WORK)/constraints_func.log $(VIEWS_WORK)/constraints_shift.log; \
	        if [ $$failed -ne 0 ]; then \
	            echo "views: FAIL the hand-off constraints, see $(VIEWS_WORK)/constraints_*.log"; exit 1; \
	        fi && \
	        cp $(call work,mxu)/final.gds $(VIEWS)/mxu.gds && \
	        python3 scripts/views/manifest.py --build $(BUILD) --source $(call work,mxu)/final.odb \
	            --output $(VIEWS)/MANIFEST $(addprefix $(VIEWS)/,$(VIEWS_LARGE))'

# The LEF and Liberty views of both levels, and the manifest of the large ones, are committed under views/.
# Sign-off holds the committed files to the built ones ([[rebuilt]] in signoff/mxu.toml and signoff/mxu_tile.toml).
views-commit: views
	@mkdir -p views
	@cp $(addprefix $(VIEWS)/,$(VIEWS_TOP) MANIFEST) $(addprefix $(call work,mxu_tile)/,$(VIEWS_TILE)) views/
	@echo "views-commit: $(words $(VIEWS_TOP) $(VIEWS_TILE) MANIFEST) files copied into views/"

# Conditions at the pins for the port check, at SS and FF, in sign-off's setting and in the views' setting. The four
# sessions run side by side, one thread each.
views_conditions = $(views_orfs) NUM_CORES=1 PORT_DB=$(call work,mxu)/final.odb run \
    RUN_SCRIPT=scripts/views/port_conditions.tcl
define views_port_conditions
	@test -f $(VIEWS)/MANIFEST || { echo "$@: FAIL no views in $(VIEWS) (make views)"; exit 1; }
	@test -f $(BUILD)/signoff/mxu/report.json || \
	    { echo "$@: FAIL no sign-off run of mxu in $(BUILD)/signoff/mxu (signoff run signoff/mxu.toml)"; exit 1; }
	@rm -rf $(VIEWS_CHECKS)/conditions && mkdir -p $(VIEWS_CHECKS)/conditions; \
	pids=""; \
	for corner in SS:WC:slow FF:BC:fast; do \
	    name=$${corner%%:*}; rest=$${corner#*:}; view=$${rest#*:}; \
	    for frame in signoff view; do \
	        $(views_conditions) RUN_LOG_NAME_STEM=port_$${name}_$$frame CORNER=$${rest%:*} PORT_FRAME=$$frame \
	            MXU_TILE_LIB=$(call work,mxu_tile)/mxu_tile_$$view.lib PORT_SPEF=$(VIEWS)/mxu_$$view.spef \
	            PORT_OUT=$(VIEWS_CHECKS)/conditions/$${name}_$$frame.tsv \
	            PORT_SIGNOFF_TSV=$(BUILD)/signoff/mxu/timing/func/$$name/sta.tsv \
	            > $(VIEWS_CHECKS)/conditions/$${name}_$$frame.log 2>&1 & pids="$$pids $$!"; \
	    done; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	if [ $$failed -ne 0 ]; then echo "$@: FAIL the port conditions stopped, see $(VIEWS_CHECKS)/conditions/*.log"; exit 1; fi; \
	true
endef

# the top's Liberty at SS and FF against the port slacks of the whole sign-off run
check-views:
	$(views_port_conditions)
	@python3 scripts/views/port_check.py --liberty SS=$(VIEWS)/mxu_slow.lib --liberty FF=$(VIEWS)/mxu_fast.lib \
	    --conditions $(VIEWS_CHECKS)/conditions --signoff $(BUILD)/signoff/mxu --manifest $(VIEWS)/MANIFEST --name $@

# Each faulty view must fail the port check on its arcs, not for a missing or unreadable input.
check-views-selftest:
	$(views_port_conditions)
	@rm -rf $(VIEWS_CHECKS)/bad && mkdir -p $(VIEWS_CHECKS)/bad
	@for view in slow:WC fast:BC; do \
	    $(views_orfs) MXU_TILE_LIB=$(call work,mxu_tile)/mxu_tile_$${view%:*}.lib run \
	        RUN_SCRIPT=scripts/views/bad_views.tcl RUN_LOG_NAME_STEM=bad_views_$${view%:*} VIEW=$${view%:*} \
	        CORNER=$${view#*:} BAD_VIEWS=$(VIEWS_CHECKS)/bad > $(VIEWS_CHECKS)/bad/$${view%:*}.log 2>&1 || \
	        { echo "$@: FAIL the faulty views were not written, see $(VIEWS_CHECKS)/bad/$${view%:*}.log"; exit 1; }; \
	done
	@failed=0; \
	for fault in driven ideal; do \
	    python3 scripts/views/port_check.py --liberty SS=$(VIEWS_CHECKS)/bad/mxu_$${fault}_slow.lib \
	        --liberty FF=$(VIEWS_CHECKS)/bad/mxu_$${fault}_fast.lib --conditions $(VIEWS_CHECKS)/conditions \
	        --signoff $(BUILD)/signoff/mxu --manifest $(VIEWS)/MANIFEST --name "port check on the $$fault view" \
	        > $(VIEWS_CHECKS)/bad/$$fault.txt; \
	    status=$$?; tail -1 $(VIEWS_CHECKS)/bad/$$fault.txt; \
	    if [ $$status -ne 1 ] || ! tail -1 $(VIEWS_CHECKS)/bad/$$fault.txt | grep -q 'port arcs outside the tolerance'; then \
	        echo "$@: the $$fault view was not refused for its arcs"; failed=1; \
	    fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "$@: PASS"; else echo "$@: FAIL"; exit 1; fi

# A hand-off file without its reference pins, and one without the SRAM's derates, must each fail the comparison with
# the source constraints on their slacks. Both sessions run side by side, one thread each.
check-views-sdc-selftest:
	@test -f $(VIEWS)/MANIFEST || { echo "$@: FAIL no views in $(VIEWS) (make views)"; exit 1; }
	@rm -rf $(VIEWS_CHECKS)/sdc && mkdir -p $(VIEWS_CHECKS)/sdc
	@pids=""; \
	for fault in reference derate; do \
	    $(views_constraints) RUN_LOG_NAME_STEM=views_fault_$$fault VIEWS_MODE=func VIEWS_FAULT=$$fault \
	        VIEWS_WORK=$(VIEWS_CHECKS)/sdc VIEWS_SDC=$(VIEWS_CHECKS)/sdc/mxu_$$fault.func.sdc \
	        VIEWS_COMPARE=$(VIEWS_CHECKS)/sdc/mxu_$$fault.tsv > $(VIEWS_CHECKS)/sdc/$$fault.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid; done; \
	failed=0; \
	for fault in reference derate; do \
	    if grep -q "views: FAIL .* slacks of the hand-off constraints" $(VIEWS_CHECKS)/sdc/$$fault.log; then \
	        grep -o "views: FAIL .* by more than 0.01 ps" $(VIEWS_CHECKS)/sdc/$$fault.log | head -1; \
	    else \
	        echo "$@: the file without its $$fault was not refused for its slacks"; failed=1; \
	    fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "$@: PASS"; else echo "$@: FAIL"; exit 1; fi

# The clock figures of the integration notes (Clocks and Port budgets) from both levels' final databases, one
# session a level and corner, three at a time with one thread each.
CLOCK_NOTES ?= $(VIEWS_CHECKS)/clock_notes
.PHONY: notes-clocks
notes-clocks:
	@python3 scripts/views/clock_notes.py $(call work,mxu) $(call work,mxu_tile) --out $(CLOCK_NOTES)

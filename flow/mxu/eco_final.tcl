# The ECO's last round (make mxu-eco-final): threshold-voltage swaps alone (flow/mxu/vt_swap.tcl) on the rerouted
# database and the final report's extraction of it, for what the new wires cost. In top-r17 the reroute left a 4.0 ps hold miss into the
# result queue, whose path has a launch register and one inverter, so registers may swap here too. No wire changes.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_FINAL_DB)
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source flow/mxu/flow.sdc
set_propagated_clock [all_clocks]
source flow/mxu/final.tcl
source flow/mxu/rc.tcl
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_FINAL_SPEF)
}
source flow/mxu/eco_procs.tcl
source flow/mxu/vt_swap.tcl
set block [ord::get_db_block]
utl::info FLW 960 [format "rerouted: setup WNS %.1f ps; hold WNS %.1f ps" {*}[worst_slacks]]

set ::vt_clock_cells [clock_instances $block]

# Registers may swap here. Their own setup and hold times change with the flavor, so their data inputs are judged
# with their outputs.
proc swappable {inst} {
    return [expr {![dict exists $::vt_clock_cells [[sta::sta_to_db_inst $inst] getName]]}]
}
proc output_slacks {inst} {
    set setup 1e30
    set hold 1e30
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] ni {input output} || [string match */CLK [get_full_name $pin]]} continue
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    return [list $setup $hold]
}

swap_vt_for_setup $block $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) 2
swap_vt_for_hold $block $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) 2
lassign [worst_slacks] setup hold
utl::info FLW 960 [format "swapped again: setup WNS %.1f ps; hold WNS %.1f ps" $setup $hold]
if {$setup < 0 || $hold < 0} {
    utl::warn FLW 989 "the last swaps leave timing misses"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

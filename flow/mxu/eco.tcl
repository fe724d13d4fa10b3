# ECO on the routed top: setup and hold repaired with the layout's own extracted parasitics, then only the nets
# whose pins changed or moved are routed again.
#
# Reads the finish stage's database and parasitics (routed.odb, routed.spef under WORK_HOME) and writes the
# stage's 6_1_fill.odb, from which the final report and the GDS are made again. Each run starts from the same
# routed database, so the stage repeats exactly.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(WORK_HOME)/routed.odb
set ::clock_tree_built 1
source flow/mxu/flow.sdc
set_propagated_clock [all_clocks]
source flow/mxu/final.tcl
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(WORK_HOME)/routed.spef
}
set block [ord::get_db_block]

# every signal net's pins with their positions, to find the nets that the repair touched
proc net_pins {block} {
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

proc report_slack {label} {
    utl::info FLW 960 [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

report_slack "routed"
set before [net_pins $block]

# The delay cells serve hold with fewer cells than buffers; the platform bars them by default.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
remove_fillers
source flow/mxu/route.tcl
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 5 -verbose
detailed_placement
check_placement -verbose

set after [net_pins $block]
set rerouted 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
utl::info FLW 961 "$rerouted nets touched by the repair are routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
    utl::error FLW 962 "the ECO left nets unrouted"
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# the final report extracts every net again and reports the slack that the ECO left
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

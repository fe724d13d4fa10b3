if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
} else {
    # after the tree: port budgets move to the mean register arrival, then setup and hold are repaired
    set ::clock_tree_built 1
    source flow/mxu_tile/flow.sdc
    estimate_parasitics -placement
    repair_timing_helper
    detailed_placement
    check_placement -verbose
    global_connect
    estimate_parasitics -placement
    report_clock_skew
    report_worst_slack -max
    report_worst_slack -min
}

source $::env(SCRIPTS_DIR)/load.tcl
source flow/common/report.tcl
set stage $::env(REPORT_STAGE)
set ::report_file [open $::env(WORK_HOME)/$stage.rpt w]

if {$stage eq "synth"} {
    load_design 1_synth.odb 1_synth.sdc
    report_cells
} else {
    if {$stage eq "place"} {
        load_design 3_place.odb 3_place.sdc
    } else {
        load_design 4_cts.odb 4_cts.sdc
        set_propagated_clock [all_clocks]
    }
    estimate_parasitics -placement
    report_cells
    report_utilization
    report_setup
    if {$stage ne "place"} { report_hold }

    # P: plane registers to the column sum, carry and count registers; A: those to the accumulators and partial sums
    set plane [get_cells -regexp {plane\[.*}]
    set column [get_cells -regexp {g_column\[[0-9]+\]\.(sum|carry)_p\[.* pc_p\[.*}]
    set accumulate [get_cells -regexp {g_column\[[0-9]+\]\.(acc|psum_q)\[.*}]
    report_stage P $plane $column
    report_stage A $column $accumulate
}
close $::report_file

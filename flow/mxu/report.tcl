source $::env(SCRIPTS_DIR)/load.tcl
source flow/common/report.tcl
set stage $::env(REPORT_STAGE)
set ::report_file [open $::env(WORK_HOME)/$stage.rpt w]

if {$stage eq "synth"} {
    load_design 1_synth.odb 1_synth.sdc
    report_cells
    close $::report_file
    exit
}

# timed with the functional sign-off constraints, where scan_en is held at 0
if {$stage eq "cts"} {
    load_design 4_cts.odb 4_cts.sdc
    set ::clock_tree_built 1
    read_sdc sdc/mxu.func.sdc
    set_propagated_clock [all_clocks]
} else {
    load_design 3_place.odb 3_place.sdc
    read_sdc sdc/mxu.func.sdc
}
source flow/mxu/rc.tcl
estimate_parasitics -placement
report_cells
report_utilization
report_setup
if {$stage eq "cts"} {
    report_hold
    report_clock_skew
}

# The tile's views may come from its placed database, before its clock tree, and then shift every arrival at
# its pins by its unbuffered clock latency. Paths at the tile pins are therefore judged by the top's own part
# against its share of the cycle: inputs reach the pins by 600 ps, and partial sums leave them at 400 ps.
proc report_share {name direction pins} {
    set worst ""
    foreach end [find_timing_paths -through $pins -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
        set end_arrival [[$end path] arrival]
        set start [[$end path] start_path]
        if {$direction eq "in"} {
            set share $end_arrival
            set margin [expr {600e-12 - $end_arrival}]
        } else {
            set share [expr {$end_arrival - [$start arrival]}]
            set margin [expr {[$end data_required_time] - 400e-12 - $share}]
        }
        if {$worst eq "" || $margin < [lindex $worst 0]} {
            set worst [list $margin $share [get_full_name [$start pin]] [get_full_name [$end pin]]]
        }
    }
    if {$worst eq ""} {
        utl::error FLW 921 "stage $name has no timing path"
    }
    lassign $worst margin share from to
    report_line [format "stage %-10s %.1f ps margin, top part %.1f ps, %s to %s" $name [sta::time_sta_ui $margin] \
        [sta::time_sta_ui $share] $from $to]
}

# worst path of each stage that crosses the floorplan
# The shares at the tile pins are read against ideal clocks, so they are reported at placement only.
if {$stage eq "place"} {
    report_share psum out [get_pins {g_slot*.u_tile/psum*}]
}
report_stage issue [get_cells {u_seq/planes* u_seq/width_head*}] [get_cells {u_seq/planes* u_seq/width_head*}]
report_stage address [get_cells {u_seq/bank_address* u_seq/bank_enable*}] \
    [get_pins {g_slot*0*.u_act_bank/u_ram/addr_in* g_slot*7*.u_act_bank/u_ram/addr_in*}]
if {$stage eq "place"} {
    report_share weights in [get_pins {g_slot*.u_tile/wgt_*}]
    report_share start in [get_pins {g_slot*.u_tile/step_*}]
}
report_stage reduce [get_cells {u_reduce/g_capture*}] [get_cells {u_reduce/column_*}]
report_stage result [get_cells {u_result/*}] [get_ports {res_data* res_valid}]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end \
    > $::env(WORK_HOME)/place_paths.rpt
close $::report_file

# layout picture: macros, regions and cells by unit
set block [ord::get_db_block]
set boxes [open $::env(REPORTS_DIR)/3_7_boxes.txt w]
set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        puts $boxes "region [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {$master eq "mxu_tile"} {
        set group tile
    } elseif {[string match fakeram* $master]} {
        set group bank
    } elseif {[string match *u_fill_slice/* $name]} {
        set group fill_slice
    } elseif {[regexp {^u_(regs|control_reset_sync)/} $name]} {
        set group control
    } elseif {[regexp {^u_(seq|wload|fill|width|reduce|result|core_reset_sync)/} $name]} {
        set group center
    } elseif {[string match BUF* $master]} {
        set group buffer
    } else {
        set group other
    }
    set box [$inst getBBox]
    puts $boxes "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $boxes
exec $::env(PYTHON_EXE) flow/mxu/picture.py $::env(REPORTS_DIR)/3_7_boxes.txt $::env(WORK_HOME)/placed.png

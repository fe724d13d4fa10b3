# The ECO's trim round (make mxu-eco-trim), on the last swaps' database and its extraction: the misses that swaps
# cannot reach.
# - An RVT driver over ECO_TRIM_SLEW ps of output slew becomes LVT: swaps do not take a cell from RVT to LVT for
#   slew, and the ECO's second session judges slew on global-route parasitics.
# - Register clock pins over ECO_TRIM_CLOCK_SLEW ps of slew move to a copy of their leaf buffer placed among them:
#   a leaf whose loads lie in two groups less than 30 um apart is not split by the ECO, and the wire to the far
#   group can carry most of its resistance.
# - A port path's register with less than ECO_TRIM_PORT_HOLD ps of hold gets a delay cell ahead of it. The port
#   budgets count from the register nearest the mean clock arrival; with the three corners loaded together the flow
#   can pick another register than sign-off, one corner at a time, and read port hold about 5 ps better.
# - An endpoint of a path that leaves a tile with less than ECO_TRIM_TILE_HOLD ps of hold gets delay cells ahead of
#   it: the flow times a tile by its Liberty view, and flat timing reads those paths' hold up to about 6 ps worse.
# The wires of the nets that these change are removed; flow/mxu/eco_trim_route.tcl routes every signal net again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_TRIM_DB)
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source flow/mxu/flow.sdc
set_propagated_clock [all_clocks]
source flow/mxu/final.tcl
source flow/mxu/rc.tcl
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_TRIM_SPEF)
}
source flow/mxu/eco_procs.tcl
source flow/mxu/vt_swap.tcl
source flow/mxu/clock_leaves.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
file delete -force $::env(RESULTS_DIR)/7_trim.odb
utl::info FLW 960 [format "swapped: setup WNS %.1f ps; hold WNS %.1f ps" {*}[worst_slacks]]
set ::vt_clock_cells [clock_instances $block]

# 1. Slow drivers: an RVT cell off the clock networks whose output slew is over ECO_TRIM_SLEW ps becomes LVT, if
# that lowers the slew and leaves its hold above the hold margin or no worse. No wire changes.
set swapped 0
foreach db_inst [$block getInsts] {
    if {![string match *_ASAP7_75t_R [[$db_inst getMaster] getName]]} continue
    set inst [get_cells [$db_inst getName]]
    if {![swappable $inst]} continue
    set master [get_property $inst ref_name]
    set twin [vt_twin $master R L]
    if {$twin eq ""} continue
    set slew [output_slew $inst]
    if {$slew <= $::env(ECO_TRIM_SLEW)} continue
    lassign [output_slacks $inst] setup hold
    replace_cell $inst $twin
    lassign [output_slacks $inst] new_setup new_hold
    set new_slew [output_slew $inst]
    if {$new_slew >= $slew || $new_hold < min($hold, $::env(ECO_HOLD_MARGIN))} {
        replace_cell $inst $master
        utl::warn FLW 900 [format "%s (%s): %.1f ps of slew, and its LVT twin is refused (%.1f ps, hold %.1f ps)" \
            [get_full_name $inst] $master $slew $new_slew $new_hold]
    } else {
        incr swapped
        utl::info FLW 901 [format "%s %s to %s: slew %.1f to %.1f ps, hold %.1f to %.1f ps" [get_full_name $inst] \
            $master $twin $slew $new_slew $hold $new_hold]
    }
}
utl::info FLW 902 "$swapped slow drivers swapped to LVT"

# Swapped cells keep their place and wires; what follows is judged against the swapped database.
# New nets are estimated from placement, within an incremental global route as in the ECO's second session. The
# moved clock pins' nets are not estimated here: est::estimate_parasitic_net stopped on a null pointer (signal 11)
# three times in top-r18's trim round, ahead of any resizer command; they keep their extraction until routed.
source flow/mxu/route.tcl
est::set_parasitics_src placement
remove_fillers
set before [net_pins $block]
set placed_before [placed_masters $block]
global_route -start_incremental

# 2. Far clock pins: the register clock pins of a leaf whose slew is over ECO_TRIM_CLOCK_SLEW ps (the worst of the
# corners, which is SS's; sign-off holds TT's to 60 ps) move to a copy of the leaf's buffer, placed at their centre
# and fed from the buffer's own input, so that their clock arrival stays close to that of the rest of the leaf.
set far {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [regexp {^ICG} [$master getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set slew [get_property [get_pins [$inst getName]/CLK] slew_max]
    if {$slew <= $::env(ECO_TRIM_CLOCK_SLEW)} continue
    dict lappend far [[$clock_pin getNet] getName] [list $clock_pin $slew]
}
set copies 0
dict for {name pins} $far {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        utl::warn FLW 903 "leaf $name is driven by [$buffer getName] ([[$buffer getMaster] getName]), not a buffer; its far clock pins stay"
        continue
    }
    set feed ""
    foreach term [$buffer getITerms] {
        if {[$term isInputSignal]} { set feed [$term getNet] }
    }
    set sum_x 0
    set sum_y 0
    foreach entry $pins {
        lassign [instance_centre [[lindex $entry 0] getInst]] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $pins]}]
    set y [expr {$sum_y / [llength $pins]}]
    set copy [buffer_copy $block $buffer $net $feed $x $y]
    set copy_net [driven_net $copy]
    foreach entry $pins {
        lassign $entry term slew
        $term disconnect
        $term connect $copy_net
        utl::info FLW 904 [format "%s/CLK (%.1f ps) moves from %s to %s" [[$term getInst] getName] $slew $name \
            [$copy_net getName]]
    }
    incr copies
}
utl::info FLW 905 "$copies leaf buffers copied for far clock pins"

# 3. Port paths short of hold: a delay cell ahead of the register.
set delay_cell $::env(ECO_TRIM_DELAY_CELL)
set cells 0
set ends [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_TRIM_PORT_HOLD) -sort_by_slack]
set targets {}
foreach end $ends {
    set start [get_property $end startpoint]
    if {![get_property $start is_port]} continue
    lappend targets [get_full_name [get_property $end endpoint]] [get_property $end slack] [get_full_name $start]
}
unset ends
unset_dont_use [get_lib_cells */$delay_cell]
foreach {pin slack start} $targets {
    incr cells
    insert_buffer -load_pins [get_pins $pin] -buffer_cell $delay_cell -buffer_name eco_trim_hold_$cells \
        -net_name eco_trim_hold_net_$cells
    utl::info FLW 906 [format "%s (from %s, hold %.1f ps) gets delay cell eco_trim_hold_%d" $pin $start $slack $cells]
}
utl::info FLW 907 "$cells port paths get a delay cell"

# 4. Paths that leave a tile short of hold: the flow times a tile by its Liberty view, and flat timing of both
# netlists read hold on these paths up to 6.35 ps worse at FF on top-r18 (4.1 ps at the median of the 988 endpoints
# that the view put under 40 ps). An endpoint reached from a tile output with less than ECO_TRIM_TILE_HOLD ps of hold gets delay cells
# ahead of it, at most three, until it has that much. These endpoints are the reduction's capture registers, with
# over 600 ps of setup; one with less than ECO_TRIM_TILE_SETUP ps of setup is left and named.
set tile_outputs {}
foreach db_inst [$block getInsts] {
    if {[[$db_inst getMaster] getName] ne "mxu_tile"} continue
    lappend tile_outputs {*}[get_pins -of_objects [get_cells [$db_inst getName]] -filter "direction == output"]
}
set leaving [find_timing_paths -path_delay min -through $tile_outputs -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $::env(ECO_TRIM_TILE_HOLD) -sort_by_slack]
set tile_targets {}
foreach end $leaving {
    lappend tile_targets [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]
}
unset leaving
utl::info FLW 910 "[expr {[llength $tile_targets] / 2}] endpoints of paths that leave a tile have less than\
    $::env(ECO_TRIM_TILE_HOLD) ps of hold"
set tile_cells 0
foreach {pin start} $tile_targets {
    set load [get_pins $pin]
    set hold [get_property $load slack_min]
    set setup [get_property $load slack_max]
    if {$setup < $::env(ECO_TRIM_TILE_SETUP)} {
        utl::warn FLW 911 [format "%s (from %s): hold %.1f ps, but setup %.1f ps; no delay cell" $pin $start \
            $hold $setup]
        continue
    }
    set added 0
    while {$hold < $::env(ECO_TRIM_TILE_HOLD) && $added < 3} {
        incr cells
        incr added
        insert_buffer -load_pins $load -buffer_cell $delay_cell -buffer_name eco_trim_hold_$cells \
            -net_name eco_trim_hold_net_$cells
        set before_hold $hold
        set hold [get_property $load slack_min]
        utl::info FLW 912 [format "%s (from %s) gets delay cell eco_trim_hold_%d: hold %.1f to %.1f ps" $pin $start \
            $cells $before_hold $hold]
    }
    incr tile_cells $added
    if {$hold < $::env(ECO_TRIM_TILE_HOLD)} {
        utl::warn FLW 913 [format "%s (from %s): hold %.1f ps after three delay cells" $pin $start $hold]
    }
}
set_dont_use [get_lib_cells */$delay_cell]
utl::info FLW 914 "$tile_cells delay cells on paths that leave a tile"

# The far clock pins' copy takes away the wire delay that they had behind their leaf, about 20 ps, so paths that
# they launch lose that much hold. The resizer gives delay cells to every endpoint under the ECO's delay-cell margin,
# which after the swaps only those paths are.
report_checks -path_delay min -group_path_count 5 -format end
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_CELL_MARGIN) -setup_margin 0 -max_buffer_percent 1 -verbose
set_dont_use $delay_cells
utl::info FLW 960 [format "trimmed: setup WNS %.1f ps; hold WNS %.1f ps" {*}[worst_slacks]]

legalize_new_cells $block $placed_before
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_trim_incremental.rpt
lassign [worst_slacks] setup hold
utl::info FLW 960 [format "legalized: setup WNS %.1f ps; hold WNS %.1f ps" $setup $hold]
report_check_types -max_slew -max_capacitance -violators -digits 1
foreach inst [get_cells -quiet eco_trim_hold_*] {
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        utl::info FLW 908 [format "%s: setup %.1f ps, hold %.1f ps" [get_full_name $pin] \
            [get_property $pin slack_max] [get_property $pin slack_min]]
    }
}

# the wires of every net whose pins changed or moved are removed, and the routing session routes every net again
set touched {}
dict for {name pins} [net_pins $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    lappend touched $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 909 "[llength $touched] nets lose their wires: [lrange $touched 0 19]"
orfs_write_db $::env(RESULTS_DIR)/7_trim.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

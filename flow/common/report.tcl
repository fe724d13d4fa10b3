proc report_line {text} {
    puts $text
    puts $::report_file $text
}

# Counts leave out taps, fillers and decaps, which carry no logic.
proc report_cells {} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set cells 0
    set flops 0
    set gates 0
    set area 0.0
    set flavours {L 0 R 0 SL 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || [$master isBlock]} continue
        incr cells
        if {[regexp {^(DFF|SDF)} $name]} { incr flops }
        if {[string match ICG* $name]} { incr gates }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
        if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour]} { dict incr flavours $flavour }
    }
    report_line [format "cells            %d" $cells]
    report_line [format "flops            %d" $flops]
    report_line [format "clock gates      %d" $gates]
    report_line [format "cell area        %.1f um2" $area]
    dict for {flavour count} $flavours {
        report_line [format "%-16s %d (%.1f%%)" "${flavour}VT cells" $count [expr {100.0 * $count / max($cells, 1)}]]
    }
}

proc report_utilization {} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
        set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    }
    report_line [format "core             %.3f x %.3f um" [expr {double([$core dx]) / $micron}] \
        [expr {double([$core dy]) / $micron}]]
    report_line [format "utilization      %.1f%%" [expr {100.0 * $used / $core_area}]]
}

proc report_setup {} {
    report_line [format "setup WNS        %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    report_line [format "setup TNS        %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    report_line [format "violating ends   %d" [sta::endpoint_violation_count max]]
}

proc report_hold {} {
    report_line [format "hold WNS         %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    report_line [format "hold TNS         %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    report_line [format "hold violations  %d" [sta::endpoint_violation_count min]]
}

# worst setup slack from one group of registers to another, with the path
proc report_stage {name from to} {
    set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        utl::error FLW 920 "stage $name has no timing path"
    }
    set path [lindex $paths 0]
    report_line [format "stage %-10s %.1f ps, %s to %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks -from $from -to $to -path_delay max -format full_clock_expanded -fields {fanout cap slew} \
        -digits 1 > $::env(REPORTS_DIR)/stage_$name.rpt
}

# Threshold-voltage swaps on a routed database. The kit's LVT and RVT cells share their footprint and pins and
# differ only in the implant layers, so a swap leaves every wire as it is.

proc vt_twin {master from to} {
    if {![regsub "_ASAP7_75t_${from}\$" $master "_ASAP7_75t_${to}" twin]} {
        return ""
    }
    if {[[ord::get_db] findMaster $twin] eq "NULL"} {
        return ""
    }
    return $twin
}

# Cells of the clock networks, traced from the clock sources through everything but registers and macros. Not
# every clock net is marked as one in the database: the clock stage's own buffer copies are not.
proc clock_instances {block} {
    set nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                lappend nets [$bterm getNet]
            }
        }
    }
    set found [dict create]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} continue
            if {[dict exists $found [$inst getName]]} continue
            dict set found [$inst getName] 1
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            }
        }
    }
    utl::info FLW 992 "[dict size $found] cells on the clock networks keep their flavor"
    return $found
}

# registers and clock cells keep their flavor
proc swappable {inst} {
    set db_inst [sta::sta_to_db_inst $inst]
    if {[[$db_inst getMaster] isSequential]} {
        return 0
    }
    return [expr {![dict exists $::vt_clock_cells [$db_inst getName]]}]
}

# instances on the data paths of the worst endpoints below the slack (ps), worst first
proc path_instances {delay slack count} {
    set found {}
    set ends [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 \
        -slack_max $slack -sort_by_slack]
    foreach end $ends {
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            set inst [get_cells -of_objects $pin]
            if {![swappable $inst]} continue
            dict set found [get_full_name $inst] $inst
        }
    }
    unset ends
    return [dict values $found]
}

# worst setup and hold slack through the instance's outputs, in ps
proc output_slacks {inst} {
    set setup 1e30
    set hold 1e30
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    return [list $setup $hold]
}

# worst slew at the instance's outputs, in ps
proc output_slew {inst} {
    set slew 0.0
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    return $slew
}

# Worst setup and hold slack of the design, in ps, from the worst path of each group. After replace_cell the
# worst slack that the timer keeps (sta::worst_slack_cmd) was seen to go stale: it read -839.8 ps where
# report_checks found every setup path met.
proc worst_slacks {} {
    set slacks {}
    foreach delay {max min} {
        set worst 1e30
        set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        foreach end $ends {
            set worst [expr {min($worst, [get_property $end slack])}]
        }
        unset ends
        lappend slacks $worst
    }
    return $slacks
}

proc report_swaps {id label pass tried names kept} {
    utl::info FLW $id [format "%s, pass %d: %d of %d instances tried, %d swaps kept so far; setup %.1f ps, hold %.1f ps" \
        $label $pass $tried [llength $names] $kept {*}[worst_slacks]]
}

# Setup: RVT cells on failing paths become LVT. A swap stays only if it gains setup through the cell and leaves its
# hold above the margin, or no worse than it was. The twins' input pins load their drivers alike, so the cell's own
# outputs are judged.
proc swap_vt_for_setup {block setup_margin hold_margin passes} {
    set kept 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set names [path_instances max $setup_margin 1000]
        set tried 0
        foreach inst $names {
            set master [get_property $inst ref_name]
            set twin [vt_twin $master R L]
            if {$twin eq ""} continue
            incr tried
            lassign [output_slacks $inst] setup hold
            replace_cell $inst $twin
            lassign [output_slacks $inst] new_setup new_hold
            if {$new_setup <= $setup || $new_hold < min($hold, $hold_margin)} {
                replace_cell $inst $master
            } else {
                incr kept
            }
        }
        report_swaps 990 "setup swaps" $pass $tried $names $kept
        if {!$tried || [lindex [worst_slacks] 0] >= $setup_margin} break
    }
    return $kept
}

# Hold: LVT cells on failing paths become RVT. A swap stays only if it gains hold through the cell, leaves its setup
# above the margin, or no worse than it was, and keeps its output slew under 280 ps, or no worse. The kit's limit is
# 320 ps at SS, and in top-r17 the swaps without this bound left 148 pins over it.
proc swap_vt_for_hold {block setup_margin hold_margin passes} {
    set kept 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set names [path_instances min $hold_margin 5000]
        set tried 0
        foreach inst $names {
            set master [get_property $inst ref_name]
            set twin [vt_twin $master L R]
            if {$twin eq ""} continue
            incr tried
            lassign [output_slacks $inst] setup hold
            set slew [output_slew $inst]
            replace_cell $inst $twin
            lassign [output_slacks $inst] new_setup new_hold
            if {$new_hold <= $hold || $new_setup < min($setup, $setup_margin) ||
                [output_slew $inst] > max($slew, 280.0)} {
                replace_cell $inst $master
            } else {
                incr kept
            }
        }
        report_swaps 991 "hold swaps" $pass $tried $names $kept
        if {!$tried || [lindex [worst_slacks] 1] >= $hold_margin} break
    }
    return $kept
}

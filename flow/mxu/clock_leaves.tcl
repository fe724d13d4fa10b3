# Clock leaf buffers whose registers lie mostly elsewhere. In top-r5 the gated weight-word tree had its last level
# near its clock gate, up to 67 um from its registers, which gave 134 ps of clock slew at TT against the
# specification's 60. Each leaf buffer (clkbuf_*) with at least four registers whose centre lies more than
# limit_um away moves to that centre; the parent net takes the long wire, driven by a larger buffer. The caller
# legalizes the moved buffers. Returns the names of the moved buffers.
proc move_clock_leaves {block limit_um} {
    set micron [$block getDbUnitsPerMicron]
    set moved {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set buffer [$driver getInst]
        if {![string match clkbuf_* [$buffer getName]]} continue
        set count 0
        set sum_x 0.0
        set sum_y 0.0
        foreach term [$net getITerms] {
            if {$term eq $driver} continue
            set inst [$term getInst]
            if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
        if {$count < 4} continue
        set box [$buffer getBBox]
        set centre_x [expr {$sum_x / $count}]
        set centre_y [expr {$sum_y / $count}]
        set half_x [expr {([$box xMax] - [$box xMin]) / 2.0}]
        set half_y [expr {([$box yMax] - [$box yMin]) / 2.0}]
        set offset [expr {abs($centre_x - [$box xMin] - $half_x) + abs($centre_y - [$box yMin] - $half_y)}]
        if {$offset <= $limit_um * $micron} continue
        $buffer setLocation [expr {round($centre_x - $half_x)}] [expr {round($centre_y - $half_y)}]
        $buffer setPlacementStatus PLACED
        lappend moved [$buffer getName]
        utl::info FLW 966 [format "%s moved %.1f um to the centre of its %d registers" [$buffer getName] \
            [expr {$offset / $micron}] $count]
    }
    utl::info FLW 967 "[llength $moved] clock leaf buffers moved"
    return $moved
}

# Clock pins of registers and clock gates that stand in a group more than limit_um from the buffer driving them,
# and from every other such pin on its net, get a copy of that buffer at the group's centre on the same input net.
# The tree builder gives an isolated group to the nearest cluster, and the delay buffers that balance the clock gates
# on the tiles' tree serve gates of equal delay wherever they stand. In top-r13 the step registers of slot 5 stood
# 48 um from the leaf buffer that they shared with slots 6 and 7, and the input gate of slot 7 hung 173 um from its
# driver with 136 ps of clock slew at TT. A group alone on its buffer, apart from dummy loads, moves the buffer
# instead. Where the input net drives clock pins of its own, the long wire goes behind one more copy beside the
# buffer, so that it does not slow those pins. Returns the names of the new buffers.
proc split_clock_leaves {block limit_um} {
    set limit [expr {$limit_um * [$block getDbUnitsPerMicron]}]
    set added {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set buffer [$driver getInst]
        set inputs {}
        foreach term [$buffer getITerms] {
            if {[$term isInputSignal]} { lappend inputs $term }
        }
        if {![string match BUF* [[$buffer getMaster] getName]] || [llength $inputs] != 1} continue
        set input [lindex $inputs 0]
        set feed [$input getNet]
        if {$feed eq "NULL"} continue

        # clock pins joined while any two of a group stand within the limit, and the net's other real loads
        set sinks {}
        set others 0
        foreach term [$net getITerms] {
            if {$term eq $driver} continue
            if {[clock_pin $term]} {
                lappend sinks [list $term {*}[instance_centre [$term getInst]]]
            } elseif {![dummy_load [$term getInst]]} {
                incr others
            }
        }
        if {![llength $sinks]} continue
        set groups {}
        foreach sink $sinks {
            set joined [list $sink]
            set apart {}
            foreach group $groups {
                if {[group_distance [list $sink] $group] <= $limit} {
                    lappend joined {*}$group
                } else {
                    lappend apart $group
                }
            }
            set groups [linsert $apart 0 $joined]
        }

        # the largest group first, the nearest of equal ones
        set origin [list [list $driver {*}[instance_centre $buffer]]]
        set ranked {}
        foreach group $groups {
            lappend ranked [list [llength $group] [group_distance $origin $group] $group]
        }
        set ranked [lsort -integer -index 1 $ranked]
        set ranked [lsort -integer -decreasing -index 0 $ranked]
        set near 0
        foreach entry $ranked {
            if {[lindex $entry 1] <= $limit} { incr near }
        }
        set shared 0
        foreach term [$feed getITerms] {
            if {[clock_pin $term]} { set shared 1 }
        }

        set relay ""
        foreach entry $ranked {
            lassign $entry count distance group
            if {$distance <= $limit} continue
            if {$shared && $relay eq ""} {
                lassign [instance_centre $buffer] x y
                set relay [buffer_copy $block $buffer $net $feed $x $y]
                lappend added [$relay getName]
                set feed [driven_net $relay]
            }
            lassign [group_centre $group] x y
            set micron [$block getDbUnitsPerMicron]
            if {$entry eq [lindex $ranked 0] && !$near && !$others} {
                if {$relay ne ""} { $input disconnect; $input connect $feed }
                set box [$buffer getBBox]
                $buffer setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
                $buffer setPlacementStatus PLACED
                utl::info FLW 958 [format "%s moved %.1f um to its %d clock pins" [$buffer getName] \
                    [expr {double($distance) / $micron}] $count]
                continue
            }
            set copy [buffer_copy $block $buffer $net $feed $x $y]
            set copy_net [driven_net $copy]
            foreach member $group {
                set term [lindex $member 0]
                $term disconnect
                $term connect $copy_net
            }
            lappend added [$copy getName]
            utl::info FLW 953 [format "%s takes %d clock pins of %s, %.1f um from its driver" [$copy getName] \
                $count [$net getName] [expr {double($distance) / $micron}]]
        }
    }
    utl::info FLW 954 "[llength $added] clock buffers added for far clock pins"
    return $added
}

# a copy of a clock buffer with its centre at x y, fed from the net feed, driving a new net named after the buffer's
proc buffer_copy {block buffer net feed x y} {
    set index 1
    while {[$block findInst [split_name [$buffer getName] $index]] ne "NULL" ||
           [$block findNet [split_name [$net getName] $index]] ne "NULL"} {
        incr index
    }
    set copy [odb::dbInst_create $block [$buffer getMaster] [split_name [$buffer getName] $index]]
    set copy_net [odb::dbNet_create $block [split_name [$net getName] $index]]
    $copy_net setSigType CLOCK
    foreach term [$copy getITerms] {
        if {[$term isInputSignal]} { $term connect $feed }
        if {[$term isOutputSignal]} { $term connect $copy_net }
    }
    set box [$copy getBBox]
    $copy setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
    $copy setPlacementStatus PLACED
    return $copy
}

proc driven_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { return [$term getNet] }
    }
    return NULL
}

proc clock_pin {term} {
    set master [[$term getInst] getMaster]
    return [expr {[$master isSequential] && ![$master isBlock] && [[$term getMTerm] getSigType] eq "CLOCK"}]
}

proc instance_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc group_centre {group} {
    set sum_x 0
    set sum_y 0
    foreach member $group {
        incr sum_x [lindex $member 1]
        incr sum_y [lindex $member 2]
    }
    return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

# the shortest distance between members of two groups of {term x y}
proc group_distance {one other} {
    set best ""
    foreach a $one {
        foreach b $other {
            set distance [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
            if {$best eq "" || $distance < $best} { set best $distance }
        }
    }
    return $best
}

# a cell whose outputs drive nothing, such as the tree builder's dummy loads
proc dummy_load {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [llength [[$term getNet] getITerms]] > 1} {
            return 0
        }
    }
    return [expr {![[$inst getMaster] isBlock]}]
}

# clkbuf_leaf_106_clk_regs and its net become clkbuf_leaf_106_1_clk_regs and clknet_leaf_106_1_clk_regs
proc split_name {name index} {
    if {[regexp {_clk} $name]} {
        return [regsub {_clk} $name "_${index}_clk"]
    }
    return "${name}_$index"
}

# arrival at the slow corner of every clock pin of a register or clock gate, by pin name
proc clock_pin_arrivals {block} {
    set arrivals {}
    foreach inst [$block getInsts] {
        foreach term [$inst getITerms] {
            if {![clock_pin $term]} continue
            set pin [get_pins -quiet "[$inst getName]/[[$term getMTerm] getName]"]
            if {$pin eq ""} continue
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
            dict set arrivals [$inst getName]/[[$term getMTerm] getName] $arrival
        }
    }
    return $arrivals
}

# The buffer copies and moves above shorten the wire to their clock pins, so those pins are clocked earlier than the
# tree builder balanced them. In top-r14 slot 2's input gate, fed by a copy with 9 ps of slew where the long wire had
# given 79, clocked its 32 port registers 88 ps before the mean. Each clock net whose pins now arrive on average more
# than limit_ps earlier than in before gets delay buffers ahead of its driver until they are back within limit_ps.
# Returns the number of buffers inserted.
proc keep_clock_arrivals {block before limit_ps} {
    # nets in order of their pins' arrival, so that a clock gate is mended ahead of the leaves behind it
    set order {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set buffer [$driver getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} continue
        set names {}
        set sum 0.0
        foreach term [$net getITerms] {
            if {$term eq $driver || ![clock_pin $term]} continue
            set name [[$term getInst] getName]/[[$term getMTerm] getName]
            if {![dict exists $before $name]} continue
            set sum [expr {$sum + [dict get $before $name]}]
            # a clock gate is judged by the registers behind it, whose clock also follows the slew at its pin
            set behind [registers_behind [$term getInst] $before]
            if {[llength $behind]} {
                lappend names {*}$behind
            } else {
                lappend names $name
            }
        }
        if {[llength $names]} {
            lappend order [list [expr {$sum / [llength $names]}] $net $buffer $names]
        }
    }
    set inserted 0
    foreach entry [lsort -real -index 0 $order] {
        lassign $entry - net buffer names
        set input ""
        foreach term [$buffer getITerms] {
            if {[$term isInputSignal]} { set input "[$buffer getName]/[[$term getMTerm] getName]" }
        }
        set start [shift_of $before $names]
        set shift $start
        set added 0
        while {$shift < -$limit_ps && $added < 8} {
            incr added
            incr inserted
            set name [$buffer getName]_delay_$added
            insert_buffer -load_pins [get_pins $input] -buffer_cell BUFx4_ASAP7_75t_L \
                -buffer_name [string map {\\ {}} $name] -net_name [string map {\\ {}} [$net getName]]_delay_$added
            estimate_parasitics -placement
            set shift [shift_of $before $names]
        }
        if {$added} {
            utl::info FLW 925 [format "%s: %d delay buffers ahead of it bring its %d clock pins from %.1f ps to %.1f ps of the tree's arrival" \
                [$buffer getName] $added [llength $names] $start $shift]
        }
    }
    utl::info FLW 926 "$inserted delay buffers keep the clock arrival of moved or copied clock buffers"
    return $inserted
}

proc shift_of {before names} {
    set sum 0.0
    foreach name $names {
        set arrival [get_property [get_pins $name] arrival_max_rise]
        set sum [expr {$sum + $arrival - [dict get $before $name]}]
    }
    return [expr {$sum / [llength $names]}]
}

# register clock pins behind a clock gate, through buffers, inverters and further gates, that before holds
proc registers_behind {inst before} {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        return {}
    }
    set found {}
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set out [driven_net $current]
        if {$out eq "NULL"} continue
        foreach term [$out getITerms] {
            if {[$term isOutputSignal]} continue
            set load [$term getInst]
            set master [[$load getMaster] getName]
            if {[string match ICG* $master] || [regexp {^(BUF|INV)} $master]} {
                lappend queue $load
            } elseif {[clock_pin $term]} {
                set name [$load getName]/[[$term getMTerm] getName]
                if {[dict exists $before $name]} {
                    lappend found $name
                }
            }
        }
    }
    return $found
}

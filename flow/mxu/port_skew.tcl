# Registers on port paths that the clock tree reaches far from the mean clock arrival. The specification holds them
# within 50 ps of the mean at every corner (5% of the 1 ns period); in top-r5 four result-queue index registers
# were 52.7 ps late at SS on a late leaf. Each register on a port path whose clock latency at the slow corner lies
# more than limit_ps from its clock's mean moves to another leaf of the same branch of the tree (the same clock
# gate or the same port behind buffers only), within reach_um of it, whose registers' mean latency lies nearest
# the clock's mean; a late register with no such leaf moves ahead of its leaf's buffer (below). The latencies are
# the ones that the port budgets use (::clock_arrival::latencies of the sign-off SDC helper, which the SDC sources).
# Returns the names of the moved registers.
proc clock_branch_root {net} {
    # the net behind the tree's buffers: a clock gate's output or a clock port
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|CKINV|INV|HB)} [[$inst getMaster] getName]]} {
            return [$net getName]
        }
        set input ""
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                set input [$term getNet]
            }
        }
        if {$input eq ""} {
            return [$net getName]
        }
        set net $input
    }
    return [$net getName]
}

proc balance_port_registers {block clock corner limit_ps reach_um} {
    set micron [$block getDbUnitsPerMicron]
    set unit [sta::time_ui_sta 1.0]
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $all $clock]} {
        utl::error FLW 972 "no register latency found on clock $clock"
    }
    # latency of each register at the corner in ps, by database instance name, and its clock pin
    set latency {}
    set clock_pins {}
    set sum 0.0
    dict for {pin corners} [dict get $all $clock] {
        if {![dict exists $corners $corner]} continue
        set ps [expr {[dict get $corners $corner] / $unit}]
        set name [[sta::sta_to_db_inst [$pin instance]] getName]
        dict set latency $name $ps
        dict set clock_pins $name $pin
        set sum [expr {$sum + $ps}]
    }
    if {![dict size $latency]} {
        utl::error FLW 973 "no register latency at corner $corner on clock $clock"
    }
    set mean [expr {$sum / [dict size $latency]}]

    # the data inputs and outputs that carry port budgets: not the clocks, resets, scan enable or test mode
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {clk s_axi_aclk rst_n s_axi_aresetn scan_en test_mode}} {
            lappend inputs $port
        }
    }

    # leaf nets of the tree: each with its branch root and its registers' mean latency
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
        set count 0
        set total 0.0
        foreach term [$net getITerms] {
            set name [[$term getInst] getName]
            if {![$term isInputSignal] || ![dict exists $latency $name]} continue
            set total [expr {$total + [dict get $latency $name]}]
            incr count
        }
        if {!$count} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [[$driver getInst] getLocation] x y
        dict set leaves [$net getName] [list [clock_branch_root $net] [expr {$total / $count}] $x $y]
    }

    set moved {}
    set far 0
    dict for {name ps} $latency {
        if {abs($ps - $mean) <= $limit_ps} continue
        # only registers on a timed path from an input or to an output
        set sta_inst [[dict get $clock_pins $name] instance]
        set data_pins {}
        foreach pin [get_pins -of_objects $sta_inst] {
            if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]} {
                lappend data_pins $pin
            }
        }
        set on_port 0
        if {[llength $data_pins] && [llength $inputs] &&
            [llength [find_timing_paths -from $inputs -to $data_pins -group_path_count 1]]} {
            set on_port 1
        }
        if {!$on_port && [llength [find_timing_paths -from [dict get $clock_pins $name] -to [all_outputs] \
            -group_path_count 1]]} {
            set on_port 1
        }
        if {!$on_port} continue
        incr far
        set inst [$block findInst $name]
        set clock_pin [sta::sta_to_db_pin [dict get $clock_pins $name]]
        set net [$clock_pin getNet]
        if {$net eq "NULL"} continue
        set root [clock_branch_root $net]
        lassign [$inst getLocation] rx ry
        set best ""
        set best_error [expr {abs($ps - $mean)}]
        dict for {leaf entry} $leaves {
            lassign $entry leaf_root leaf_ps x y
            if {$leaf_root ne $root || $leaf eq [$net getName]} continue
            if {abs($x - $rx) + abs($y - $ry) > $reach_um * $micron} continue
            set error [expr {abs($leaf_ps - $mean)}]
            if {$error < $best_error} {
                set best $leaf
                set best_error $error
            }
        }
        if {$best eq "" || $best_error > $limit_ps / 2.0} {
            # A late register with no better leaf is clocked one buffer earlier: it moves from its leaf to the net
            # ahead of the leaf's buffer, if that buffer is a tree buffer of the same branch (not a delay chain's)
            # within reach_um. In top-r8's ECO two fill-slice registers stood 52 and 54 ps late at SS, each on the
            # last of two BUFx24 levels behind its clock gate, where no other leaf of the branch lay near the mean.
            set up ""
            set driver [$net getFirstOutput]
            if {$ps > $mean && $driver ne "NULL"} {
                set buffer [$driver getInst]
                if {[regexp {^BUF} [[$buffer getMaster] getName]] && ![string match *delaybuf_* [$buffer getName]]} {
                    foreach term [$buffer getITerms] {
                        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                            set up [$term getNet]
                        }
                    }
                }
            }
            if {$up ne "" && [clock_branch_root $up] eq $root && [$up getFirstOutput] ne "NULL"} {
                lassign [[[$up getFirstOutput] getInst] getLocation] x y
                if {abs($x - $rx) + abs($y - $ry) <= $reach_um * $micron} {
                    $clock_pin disconnect
                    $clock_pin connect $up
                    lappend moved $name
                    utl::info FLW 988 [format "%s at %.1f ps against a mean of %.1f ps moves from %s ahead of its buffer to %s" \
                        $name $ps $mean [$net getName] [$up getName]]
                    continue
                }
            }
            utl::warn FLW 974 [format "%s at %.1f ps against a mean of %.1f ps: no leaf of its branch nearer the mean within %g um" \
                $name $ps $mean $reach_um]
            continue
        }
        $clock_pin disconnect
        $clock_pin connect [$block findNet $best]
        lappend moved $name
        utl::info FLW 975 [format "%s at %.1f ps against a mean of %.1f ps moves from %s to %s (its registers at %.1f ps)" \
            $name $ps $mean [$net getName] $best [lindex [dict get $leaves $best] 1]]
    }
    utl::info FLW 976 [format "%d of %d port registers on %s over %g ps from the mean of %.1f ps moved to leaves nearer it" \
        [llength $moved] $far $clock $limit_ps $mean]
    return $moved
}

# Registers far from the buffer that clocks them. The tree builder hangs a few registers on a buffer of the trunk or on
# a leaf far away: after top-r8's global routing, column_carry[126] hung 66 um from a level-4 buffer of the register
# tree, with 149 ps of clock slew at TT (placement parasitics) against the specification's 60 ps. Each flip-flop
# whose clock driver lies more than reach_um away (Manhattan) is joined to the nearest leaf net of the same branch
# of the tree (the same clock gate or clock port behind buffers only, clock_branch_root above) whose driver is
# nearer than reach_um. A leaf net is one that clocks flip-flops and is not a delay chain's; clock gates stay where
# they are. Returns the names of the joined registers.
proc join_far_registers {block reach_um} {
    set micron [$block getDbUnitsPerMicron]
    set reach [expr {$reach_um * $micron}]

    # leaf nets with their branch root and their driver's location
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        if {![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
        # the delay chains ahead of the clock gates are no leaves
        if {[string match *delaynet_* [$net getName]]} continue
        set registers 0
        foreach term [$net getITerms] {
            if {[$term isInputSignal] && [[[$term getInst] getMaster] isSequential] &&
                ![[[$term getInst] getMaster] isBlock]} {
                incr registers
            }
        }
        if {!$registers} continue
        lassign [[$driver getInst] getLocation] x y
        dict set leaves [$net getName] [list $net [clock_branch_root $net] $x $y]
    }

    set joined {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        # flip-flops only: the clock gates stand where the tree's delay cells put them
        if {![$master isSequential] || [$master isBlock] || [regexp {^ICG} [$master getName]]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL"} continue
        set net [$clock_pin getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        if {![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
        lassign [$inst getLocation] rx ry
        lassign [[$driver getInst] getLocation] dx dy
        set distance [expr {abs($dx - $rx) + abs($dy - $ry)}]
        if {$distance <= $reach} continue
        set root [clock_branch_root $net]
        set best ""
        set best_distance $reach
        dict for {name entry} $leaves {
            lassign $entry leaf leaf_root x y
            if {$leaf_root ne $root || $name eq [$net getName]} continue
            set d [expr {abs($x - $rx) + abs($y - $ry)}]
            if {$d < $best_distance} {
                set best_distance $d
                set best $leaf
            }
        }
        if {$best eq ""} {
            utl::warn FLW 984 [format "%s is %.1f um from its clock driver, and no leaf of its branch lies within %.0f um" \
                [$inst getName] [expr {double($distance) / $micron}] $reach_um]
            continue
        }
        $clock_pin disconnect
        $clock_pin connect $best
        lappend joined [$inst getName]
        utl::info FLW 983 [format "%s joined to %s, %.1f um away (was %.1f um from %s)" [$inst getName] \
            [$best getName] [expr {double($best_distance) / $micron}] [expr {double($distance) / $micron}] \
            [$net getName]]
    }
    utl::info FLW 985 "[llength $joined] registers joined to a nearer leaf of their branch"
    return $joined
}

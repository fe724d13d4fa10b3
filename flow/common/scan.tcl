proc scan_twin {master} {
    if {[regexp {^DFFHQNx([1-3])_(ASAP7_75t_[A-Z]+)$} $master -> drive flavour]} {
        return SDFHx${drive}_$flavour
    }
    return ""
}

# Each DFFHQN becomes the SDFH of the same drive. Both cells give the inverse of the sampled input on QN in the
# kit's Liberty, so the swap keeps the logic, and every stage of a chain inverts its scan data.
proc replace_scan_flops {enable_port keep_pattern} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set replaced 0
    set kept 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} continue
        if {[string match DFFASRHQN* $master] && [string match $keep_pattern $name]} {
            incr kept
            continue
        }
        if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} continue
        set twin [scan_twin $master]
        if {$twin eq ""} {
            utl::error FLW 901 "$name ($master) has no scan twin and is no reset synchronizer stage"
        }

        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
        }
        [$flop findITerm SE] connect $enable
        incr replaced
    }
    utl::info FLW 902 "scan: $replaced flops replaced by SDFH, $kept synchronizer flops kept"
}

# the clock port that reaches a register through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set input ""
        foreach pin {CLK A} {
            if {[$cell findITerm $pin] ne "NULL"} {
                set input [$cell findITerm $pin]
                break
            }
        }
        if {$input eq ""} break
        set net [$input getNet]
    }
    return ""
}

proc placed_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops in horizontal stripes, west to east in the first stripe and back in the next, starting at the stripe
# nearest start_y.
proc serpentine {flops stripe start_y} {
    set rows {}
    foreach flop $flops {
        lassign [placed_centre $flop] x y
        dict lappend rows [expr {$y / $stripe}] [list $x $flop]
    }
    set order [lsort -integer [dict keys $rows]]
    if {abs([lindex $order end] * $stripe - $start_y) < abs([lindex $order 0] * $stripe - $start_y)} {
        set order [lreverse $order]
    }
    set chain {}
    set eastward 1
    foreach row $order {
        set sorted [lsort -integer -index 0 [dict get $rows $row]]
        if {!$eastward} { set sorted [lreverse $sorted] }
        foreach entry $sorted { lappend chain [lindex $entry 1] }
        set eastward [expr {!$eastward}]
    }
    return $chain
}

# Flops on one clock net (a clock gate's group) stay together, so that neighbours in a chain sit on one branch
# of the tree and see little skew. The groups follow one another by their mean height from start_y.
proc chain_order {flops stripe start_y} {
    set groups {}
    foreach flop $flops {
        dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set ranked {}
    dict for {net members} $groups {
        set total 0
        foreach flop $members { incr total [lindex [placed_centre $flop] 1] }
        lappend ranked [list [expr {abs($total / [llength $members] - $start_y)}] $net]
    }
    set chain {}
    foreach entry [lsort -integer -index 0 $ranked] {
        set part [serpentine [dict get $groups [lindex $entry 1]] $stripe $start_y]
        lappend chain {*}$part
        set start_y [lindex [placed_centre [lindex $part end]] 1]
    }
    return $chain
}

proc output_net {inst} {
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $qn connect $net
    }
    return $net
}

# Drive a scan output port from the chain's last flop. The port is tied low in the RTL, possibly through a port
# buffer, so the tie is cut where it enters the path and removed when it has nothing left to drive. A port without
# a buffer gets one beside its pin, so that the flop's functional net never reaches the port directly.
proc drive_scan_output {port net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set sink $bterm
    set tied [$bterm getNet]
    while {1} {
        set driver [$tied getFirstOutput]
        if {$driver eq "NULL"} {
            utl::error FLW 903 "$port has no driver to replace"
        }
        set cell [$driver getInst]
        if {[string match TIELO* [[$cell getMaster] getName]]} break
        if {[$cell findITerm A] eq "NULL"} {
            utl::error FLW 904 "$port is driven by [$cell getName], not by a tie cell"
        }
        set sink [$cell findITerm A]
        set tied [$sink getNet]
    }
    $sink disconnect

    if {$sink eq $bterm} {
        set name [regsub -all {[^A-Za-z0-9]+} $port _]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${name}_buffer]
        set output [odb::dbNet_create $block ${name}_buffered]
        [$buffer findITerm Y] connect $output
        $bterm connect $output
        set sink [$buffer findITerm A]
        set pin [$bterm getBBox]
        set core [$block getCoreArea]
        set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
        set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    $sink connect $net

    if {[$tied getITermCount] + [$tied getBTermCount] == 1} {
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $tied
    }
}

# Chains are {scan_in scan_out clock} triples. The flops of each clock are split among its chains by height, in
# the order the chains are given, and each chain may not end on a flop that matches avoid_last.
proc stitch_scan_chains {chains {stripe_um 5.0} {avoid_last {}}} {
    set block [ord::get_db_block]
    set stripe [expr {round($stripe_um * [$block getDbUnitsPerMicron])}]

    set domains {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        dict lappend domains [clock_root [$inst findITerm CLK]] $inst
    }
    set groups {}
    foreach chain $chains {
        dict lappend groups [lindex $chain 2] $chain
    }
    foreach clock [dict keys $domains] {
        if {![dict exists $groups $clock]} {
            utl::error FLW 905 "[llength [dict get $domains $clock]] scan flops on clock '$clock' have no chain"
        }
    }

    dict for {clock members} $groups {
        set flops {}
        foreach flop [dict get $domains $clock] {
            lappend flops [list [lindex [placed_centre $flop] 1] $flop]
        }
        set flops [lsort -integer -index 0 $flops]
        set count [llength $members]
        set total [llength $flops]
        for {set index 0} {$index < $count} {incr index} {
            lassign [lindex $members $index] scan_in scan_out
            set first [expr {$index * $total / $count}]
            set last [expr {($index + 1) * $total / $count - 1}]
            set part {}
            foreach entry [lrange $flops $first $last] { lappend part [lindex $entry 1] }

            set pin_y [[[$block findBTerm $scan_in] getBBox] yCenter]
            set order [chain_order $part $stripe $pin_y]
            foreach pattern $avoid_last {
                if {[string match $pattern [[lindex $order end] getName]]} {
                    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
                }
            }

            set previous [[$block findBTerm $scan_in] getNet]
            foreach flop $order {
                [$flop findITerm SI] connect $previous
                set previous [output_net $flop]
            }
            drive_scan_output $scan_out $previous
            utl::info FLW 906 "scan: chain $scan_in to $scan_out on $clock, [llength $order] flops"
        }
    }
}

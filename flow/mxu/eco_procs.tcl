# every signal net's pins with their cells' masters and positions, to find the nets that the repair touched: a
# resized cell keeps its place, but its pins change shape and place within it
proc net_pins {block} {
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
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

# The wires of every signal net on a cell and on the cells within 2 um of it are removed (their global routes
# stay). Returns the number of nets cleared.
proc clear_nets_near {block inst} {
    set micron [$block getDbUnitsPerMicron]
    set box [$inst getBBox]
    set margin [expr {2 * $micron}]
    set x1 [expr {[$box xMin] - $margin}]
    set y1 [expr {[$box yMin] - $margin}]
    set x2 [expr {[$box xMax] + $margin}]
    set y2 [expr {[$box yMax] + $margin}]
    set cleared 0
    foreach other [$block getInsts] {
        set obox [$other getBBox]
        if {[$obox xMax] < $x1 || [$obox xMin] > $x2 || [$obox yMax] < $y1 || [$obox yMin] > $y2} continue
        if {[[$other getMaster] isBlock]} continue
        foreach term [$other getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set wire [$net getWire]
            if {$wire eq "NULL"} continue
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    return $cleared
}

# Pin access again for the cells that moved or are new. In top-r5 the router stopped on an unchanged flop's scan
# enable pin without an access point (DRT-1231), on a net the ECO had not touched. When it stops so, the wires of
# every net on that cell and on the cells within 2 um of it are removed (their global routes stay) and the router
# runs again, up to eight times. The router stops at end_iter: in top-r6 and top-r15 it held at 4 to 18 markers
# from its 15th to its 64th iteration, and the nets at those markers are better routed again afresh.
proc route_eco {block {end_iter 64}} {
    set micron [$block getDbUnitsPerMicron]
    set stem $::env(RUN_LOG_NAME_STEM)
    for {set attempt 1} {$attempt <= 8} {incr attempt} {
        utl::info FLW 993 "detailed routing attempt $attempt starts"
        utl::teeStringBegin
        set failed [catch {
            pin_access
            detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -droute_end_iter $end_iter \
                -drc_report_iter_step 5 -verbose 1
        } result]
        set text [utl::teeStringEnd]
        if {!$failed} return
        # The router prints the nets that it left in pieces outside its logger; they are read from this stage's log,
        # after the marker of this attempt.
        if {[regexp {DRT-0206} $result]} {
            set log $::env(LOG_DIR)/$stem.log
            after 2000
            if {![file exists $log]} {
                utl::error FLW 991 "detailed routing left nets in pieces (DRT-0206), and the log $log that names them is missing"
            }
            set stream [open $log]
            set whole [read $stream]
            close $stream
            set start [string last "detailed routing attempt $attempt starts" $whole]
            if {$start < 0} {
                utl::error FLW 992 "detailed routing left nets in pieces (DRT-0206), and the log $log lacks attempt $attempt"
            }
            append text [string range $whole $start end]
        }
        # A net left in pieces (DRT-0206; three nets, two of them on tile pins, in top-r8's second ECO stage) loses
        # its wires and is routed again from its global route.
        set broken [regexp -all -inline {checkConnectivity break, net (\S+)} $text]
        if {[llength $broken]} {
            set cleared 0
            foreach {- name} $broken {
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    set net [$block findNet [string map {\\ {}} $name]]
                }
                if {$net eq "NULL"} {
                    utl::error FLW 986 "detailed routing left net $name in pieces, and the net is not found"
                }
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                    incr cleared
                }
            }
            utl::warn FLW 987 "detailed routing left [expr {[llength $broken] / 2}] nets in pieces (attempt $attempt): $cleared lose their wires"
            continue
        }
        if {![regexp {Pin (\S+) does not have access point} $text -> pin]} {
            utl::error FLW 968 "detailed routing stopped: $result"
        }
        set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $name]]
        }
        if {$inst eq "NULL"} {
            utl::error FLW 969 "detailed routing stopped on $pin, whose cell is not found"
        }
        set cleared [clear_nets_near $block $inst]
        utl::warn FLW 970 "detailed routing stopped on $pin without access (attempt $attempt): $cleared nets near it lose their wires"
    }
    utl::error FLW 971 "detailed routing stopped on pins without access eight times"
}

# The signal nets named in a detailed-routing marker report lose their wires, so that a further routing run takes
# them again from their global routes. In top-r9 the router ended at its last iteration with three M6 spacing
# markers between input-word nets and the supply straps. With clear 0 the nets are only counted. Returns the number
# of such nets; a report that is missing, or a marker net that cannot be found, stops the stage.
proc clear_marker_nets {block report {clear 1}} {
    if {![file exists $report]} {
        utl::error FLW 980 "the detailed-routing marker report $report is missing"
    }
    set stream [open $report]
    set lines [split [read $stream] "\n"]
    close $stream
    set markers 0
    set names {}
    foreach line $lines {
        if {[string match "violation type:*" $line]} {
            incr markers
            continue
        }
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        set found 0
        foreach source [regexp -all -inline {\S+} $sources] {
            if {[regexp {^net:(.+)$} $source -> name]} {
                incr found
                if {$name ni {VDD VSS} && $name ni $names} {
                    lappend names $name
                }
            }
        }
        if {!$found} {
            utl::warn FLW 981 "a marker in $report names no net: $line"
        }
    }
    set cleared 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            utl::error FLW 982 "the marker report names net $name, which is not found"
        }
        set wire [$net getWire]
        if {$clear && $wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    utl::info FLW 983 "$markers routing markers in $report on [llength $names] signal nets; $cleared lose their wires"
    return [llength $names]
}

# The hold repair sets each delay cell beside the driver, ahead of the driver's wire to the loads it delays. Where
# that wire crosses a tile, the new net after the delay cell needs an M6 track over the tile, which the partial sums
# fill: in a trial of this round on top-r8's ECO database the global router sent three such nets of 48 to 51 um
# round the tile, with 354 to 462 um of guides, and their estimate from the global routes was 49 to 66 fF with up to
# 1,599 ps of slew (top-r10 had 1,175 ps of slew at u_reduce/g_capture[5].held[50]/D behind such a cell). A delay
# cell more than min_um from the centre of its loads therefore moves there, and the wire across the tile stays on
# the driver's own net, which keeps its share of the tracks. Each moved cell's nets are estimated again.
proc move_hold_cells_to_loads {block kept min_um} {
    set micron [$block getDbUnitsPerMicron]
    set moved 0
    foreach inst [$block getInsts] {
        if {[dict exists $kept [$inst getName]] || ![string match HB* [[$inst getMaster] getName]]} continue
        set out "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set out [$iterm getNet]
            }
        }
        if {$out eq "NULL"} continue
        set count 0
        set sum_x 0
        set sum_y 0
        foreach iterm [$out getITerms] {
            if {[$iterm getInst] eq $inst} continue
            set box [[$iterm getInst] getBBox]
            incr count
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {!$count} continue
        set box [$inst getBBox]
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        set x [expr {$sum_x / $count - $width / 2}]
        set y [expr {$sum_y / $count - $height / 2}]
        if {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($micron) < $min_um} continue
        $inst setLocation $x $y
        incr moved
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set sta_net [get_nets -quiet [$net getName]]
            if {$sta_net eq ""} {
                set sta_net [get_nets -quiet [string map {\\ {}} [$net getName]]]
            }
            if {$sta_net eq ""} {
                utl::error FLW 962 "net [$net getName] of the moved delay cell [$inst getName] is not found in the timing graph"
            }
            est::estimate_parasitic_net $sta_net
        }
    }
    utl::info FLW 963 "$moved delay cells moved to the centre of their loads"
}

# repair_design leaves slew on nets that it does not change: it judges them by their placement estimate, while
# the extracted wires are longer (in top-r9's first trial eleven partial-sum buffers stayed at 320 to 334 ps at SS,
# all nets that it counted as repaired). Each buffer or inverter whose output slew is over limit_ps takes the next
# larger drive of its family, up to three times.
proc size_up_slow_drivers {block limit_ps} {
    set ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24
        INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
    set resized 0
    for {set round 0} {$round < 3} {incr round} {
        set slow {}
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![regexp {^((BUF|INV)x[0-9]+f?)_(ASAP7_75t_[RLS])$} $master -> size - suffix]} continue
            set pin [get_pins -quiet [$inst getName]/Y]
            if {$pin eq ""} continue
            set slew [get_property $pin slew_max]
            if {$slew eq "" || $slew <= $limit_ps} continue
            lappend slow [list $inst $size $suffix $slew]
        }
        if {![llength $slow]} break
        foreach entry $slow {
            lassign $entry inst size suffix slew
            set index [lsearch -exact $ladder $size]
            set next [lindex $ladder [expr {$index + 1}]]
            if {$next eq "" || [string index $next 0] ne [string index $size 0]} {
                utl::warn FLW 946 [format "%s (%s) drives %.1f ps of slew and has no larger size" [$inst getName] $size $slew]
                continue
            }
            set cell [get_lib_cells -quiet */${next}_$suffix]
            if {$cell eq ""} {
                set cell [get_lib_cells -quiet */${next}_ASAP7_75t_R]
            }
            replace_cell [$inst getName] [get_name [lindex $cell 0]]
            incr resized
            utl::info FLW 947 [format "%s %s to %s, for %.1f ps of slew" [$inst getName] $size $next $slew]
        }
    }
    utl::info FLW 948 "$resized buffers and inverters sized up for slew"
}
# Cells that existed before a repair with the same master stay where they are: they are locked around detailed
# placement, and only new and resized cells are legalized.
proc placed_masters {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {PLACED LOCKED}} {
            dict set found [$inst getName] [[$inst getMaster] getName]
        }
    }
    return $found
}

proc legalize_new_cells {block kept} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $kept $name] && [dict get $kept $name] eq [[$inst getMaster] getName] &&
            [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set free {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend free $inst [$inst getLocation]
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    # cells that legalization took far from where the repair put them
    set micron [$block getDbUnitsPerMicron]
    foreach {inst place} $free {
        lassign $place x0 y0
        lassign [$inst getLocation] x1 y1
        set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($micron)}]
        if {$distance > 5.0} {
            utl::info FLW 952 [format "%s (%s) legalized %.1f um from where the repair put it" [$inst getName] \
                [[$inst getMaster] getName] $distance]
        }
    }
}

# The top is routed with the tile's M5 obstruction as routing blockages over each copy (flow/mxu/macros.tcl), since
# the global router takes half of the M6 capacity away over a macro's M5 obstruction. The tile master therefore
# carries no M5 obstruction while the top is routed; the routing session stops if it does, and logs the M6 tracks
# over one tile, all of which the router may use.
proc report_tile_abstract {block} {
    set master [[$block getDataBase] findMaster mxu_tile]
    set boxes 0
    foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getName] eq "M5"} {
            incr boxes
        }
    }
    if {$boxes} {
        utl::error FLW 940 "the tile master carries $boxes M5 obstruction boxes in a routing session"
    }
    set m6 [[$block getDataBase] getTech]
    set m6 [$m6 findLayer M6]
    set grid [$block findTrackGrid $m6]
    set tile ""
    set blockages 0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $master && $tile eq ""} {
            set tile $inst
        }
    }
    set box [$tile getBBox]
    foreach obstruction [$block getObstructions] {
        set obox [$obstruction getBBox]
        if {[[$obox getTechLayer] getName] ne "M5"} continue
        if {[$obox xMin] >= [$box xMin] && [$obox xMax] <= [$box xMax] && [$obox yMin] >= [$box yMin] && [$obox yMax] <= [$box yMax]} {
            incr blockages
        }
    }
    set tracks 0
    foreach y [$grid getGridY] {
        if {$y > [$box yMin] && $y < [$box yMax]} {
            incr tracks
        }
    }
    utl::info FLW 939 [format "tile abstract: no M5 obstruction on the master; %d M5 routing blockages and %d M6 tracks over %s (%.1f um wide), all open to the global router" \
        $blockages $tracks [$tile getName] [expr {([$box xMax] - [$box xMin]) / double([$block getDbUnitsPerMicron])}]]
}

# The tile master gets its M5 obstruction back once routing is done, so that the written database's master matches
# the tile's own LEF for the GDS and sign-off.
proc restore_tile_obstruction {block boxes} {
    set master [[$block getDataBase] findMaster mxu_tile]
    set m5 [[[$block getDataBase] getTech] findLayer M5]
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        odb::dbBox_create $master $m5 $x1 $y1 $x2 $y2
    }
    utl::info FLW 938 "[llength $boxes] M5 obstruction boxes put back on the tile master"
}

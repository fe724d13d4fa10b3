# Last ECO round on the routed top, on the second round's result (flow/mxu/eco_final.tcl) and its own extraction
# (eco_final.odb, eco_final.spef under WORK_HOME). In top-r12 the second round left setup at -28.5 ps at SS
# (9 endpoints on u_result's read_index fan-out tree, which its repairs had changed and judged by their placement
# estimate), four pins at 332 to 334 ps of slew against 320 ps, and three shorts between its halo via stacks and the
# M4 pins and obstructions of two SRAMs, over whose edges two of the halo straps stand. This round removes those
# stacks, repairs slew, setup and hold on the extracted wires, moves the hold repair's delay cells to their loads,
# and routes again only the nets that it touched, as the second round does: the procedures below repeat that
# round's, which stay in its script so that its finished stage keeps its key. It writes the stage's 6_1_fill.odb.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(WORK_HOME)/eco_final.odb
# The flow's stages bar the cells of DONT_USE_CELLS each in its own script; a database carries no such list. In
# top-r9 this session did not set it, and its hold repair used 152 HB4xp67 cells that the round meant to bar.
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source flow/mxu/flow.sdc
set_propagated_clock [all_clocks]
source flow/mxu/final.tcl
source flow/mxu/rc.tcl
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(WORK_HOME)/eco_final.spef
}
# Nets that a repair makes or changes are estimated from their placement; every other net keeps its extracted
# parasitics (flow/mxu/eco.tcl gives the reason).
est::set_parasitics_src placement
source flow/mxu/eco_route.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
report_slack "routed"

# The tile master carries its M5 obstruction again in the finished database (flow/mxu/eco.tcl). The global router
# takes half of the M6 capacity away over it, so the ECO stages remove it while they route and put it back before
# the database is written; the routing blockages over each copy (flow/mxu/macros.tcl) stay throughout. The second
# round's database holds the box twice, and in a trial of this stage each M5 box was destroyed and both were still
# there afterwards: odb::dbBox_destroy does not remove a master's obstruction, so the global router of the ECO
# stages sees it after all. Every M5 box must be one of tile_m5.tcl's; the count left is logged, and the box is put
# back only where none is left.
source $::env(WORK_HOME)/tile_m5.tcl
set tile_master [[ord::get_db] findMaster mxu_tile]
set removed 0
foreach box [$tile_master getObstructions] {
    if {[[$box getTechLayer] getName] ne "M5"} continue
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ni $tile_m5_boxes} {
        utl::error FLW 940 "the tile master has an M5 obstruction box that tile_m5.tcl does not list"
    }
    odb::dbBox_destroy $box
    incr removed
}
set left 0
foreach box [$tile_master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M5"} {
        incr left
    }
}
if {!$removed} {
    utl::error FLW 975 "the tile master has no M5 obstruction box to remove"
}
utl::info FLW 976 "$removed M5 obstruction boxes removed from the tile master, $left left"

remove_fillers
source flow/mxu/route.tcl

# The second round's halo stacks (flow/mxu/supply_eco.tcl) are each a special wire of their own: one short M2
# rail extension, VIA23, VIA34, VIA45 and an M3 pad. Each such wire that comes within 40 nm of a macro (a tile or an
# SRAM, whose pins and obstructions on M4 and below the stack would meet) is removed.
proc remove_stacks_at_macros {block} {
    set micron [$block getDbUnitsPerMicron]
    set space [expr {round(0.04 * $micron)}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set stacks 0
    set removed 0
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            set kinds {}
            set boxes {}
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    lappend kinds [expr {$via eq "NULL" ? "tech" : [string range [$via getName] 0 4]}]
                } else {
                    set layer [[$box getTechLayer] getName]
                    if {$layer eq "M2" && [$box xMax] - [$box xMin] > round(1.2 * $micron)} {
                        lappend kinds long$layer
                    } else {
                        lappend kinds $layer
                    }
                }
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            if {[lsort $kinds] ne {M2 M3 VIA23 VIA34 VIA45}} continue
            incr stacks
            set hit ""
            foreach box $boxes {
                lassign $box x1 y1 x2 y2
                foreach macro $macros {
                    lassign $macro macro_name mx1 my1 mx2 my2
                    if {$x2 + $space > $mx1 && $x1 - $space < $mx2 && $y2 + $space > $my1 && $y1 - $space < $my2} {
                        set hit $macro_name
                    }
                }
            }
            if {$hit eq ""} continue
            lassign [lindex $boxes 0] x1 y1
            utl::info FLW 972 [format "%s stack at %.3f %.3f um removed: it lies within 40 nm of %s" $name \
                [expr {$x1 / double($micron)}] [expr {$y1 / double($micron)}] $hit]
            odb::dbSWire_destroy $swire
            incr removed
        }
    }
    if {!$stacks} {
        utl::error FLW 973 "no halo via stack of the second round is found"
    }
    utl::info FLW 974 "$removed of $stacks halo via stacks removed at macros"
}
remove_stacks_at_macros $block

set before [net_pins $block]
set placed_before {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set placed_before [$inst getName] [[$inst getMaster] getName]
    }
}

# global routes for the nets that the repairs touch
global_route -start_incremental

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

# Slew first, with the delay cells barred (in top-r7 repair_design took HB1xp67 as a buffer: flow/mxu/eco.tcl).
# test_mode is held at 0 in the flow's constraints, and a constant net has no slew for the repair to see; in top-r8
# the ECO's port buffer on test_mode drove its four reset synchronizer gates with 513 ps of slew at SS in sign-off.
# The pin is therefore free while slew is repaired.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10 -verbose
set_case_analysis 0 [get_ports test_mode]
# Buffers are not removed in the setup repair, since removing one joins two nets into one whose global routes no
# longer meet at the removed buffer's pins.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
# Hold is repaired with the three smaller delay cells. HB4xp67 drives weakly: in top-r8 three of the ECO's HB4xp67
# cells on partial-sum wires reached 320.9 ps of slew at SS against the 320 ps limit, and a slew repair cannot
# resize a barred cell.
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 2 -verbose
set_dont_use $delay_cells
# (A trial of this stage stopped once in this call with a Tcl error whose source was not found; the call is run
# under catch so that a repeat names where it came from.)
if {[catch {move_hold_cells_to_loads $block $placed_before 5.0} message]} {
    utl::error FLW 977 "moving the delay cells to their loads failed: $message; $::errorInfo"
}
report_slack "delay cells at their loads"
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10 -verbose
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
size_up_slow_drivers $block 300.0
report_check_types -max_slew -max_capacitance -violators -digits 1
set_case_analysis 0 [get_ports test_mode]
report_slack "repaired (extracted, and estimated where changed)"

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

legalize_new_cells $block $placed_before
# In top-r9 the round judged timing before detailed placement and so never saw what legalization did. Timing is
# read again now, and a second setup and hold repair, legalized the same way, answers what legalization cost.
report_slack "legalized"
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
    set kept [placed_masters $block]
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 2 -verbose
    set_dont_use $delay_cells
    move_hold_cells_to_loads $block $kept 5.0
    legalize_new_cells $block $kept
    report_slack "repaired again and legalized"
}
report_check_types -max_slew -max_capacitance -violators -digits 1
if {[info exists ::env(ECO_STOP_AFTER_PLACEMENT)]} {
    # for trials in a scratch session: the repairs and their legalization only, nothing written
    utl::info FLW 951 "stopping after detailed placement (ECO_STOP_AFTER_PLACEMENT)"
    exit
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_last.rpt

# Only the nets whose pins changed or moved lose their wires; each must have a global route by now.
set after [net_pins $block]
set rerouted 0
set unguided {}
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {![llength [$net getGuides]]} {
        lappend unguided $name
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
if {[llength $unguided]} {
    utl::error FLW 943 "[llength $unguided] touched nets have no global route, among them [lrange $unguided 0 4]"
}
utl::info FLW 944 "$rerouted nets touched by the repair are routed again"

set_propagated_clock [all_clocks]
# Cells whose pins had no access point in the detailed router's third iteration in top-r9, top-r10 and top-r11,
# though the round did not change them (the first also has the same neighbours within 3 um in top-r9's result as in
# the ECO's input; the others were not looked at). Each time the router stopped after about 55 minutes and went on
# once the nets near the cell had lost their wires, so they lose them before the first attempt.
foreach name [list {u_width/entries\[41\]\[2\]$_DFFE_PP_} {u_reduce/g_capture\[4\].held\[201\]$_DFF_P_} \
        {u_result/g_entry\[10\].word\[343\]$_DFF_P_}] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
        utl::error FLW 953 "cell $name, whose pins had no access point before, is not found"
    }
    utl::info FLW 954 "[clear_nets_near $block $inst] nets near $name lose their wires"
}
route_eco $block
set stem [expr {[info exists ::env(RUN_LOG_NAME_STEM)] ? $::env(RUN_LOG_NAME_STEM) : "9_eco_last"}]
if {[clear_marker_nets $block $::env(REPORTS_DIR)/${stem}_drc.rpt] > 0} {
    route_eco $block
    if {[clear_marker_nets $block $::env(REPORTS_DIR)/${stem}_drc.rpt 0] > 0} {
        utl::warn FLW 984 "routing markers remain after the second routing run (report above)"
    }
}
if {![design_is_routed -verbose]} {
    utl::error FLW 945 "the ECO left nets unrouted"
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

set left 0
foreach box [$tile_master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M5"} {
        incr left
    }
}
if {!$left} {
    foreach box $tile_m5_boxes {
        lassign $box x1 y1 x2 y2
        odb::dbBox_create $tile_master [[[ord::get_db] getTech] findLayer M5] $x1 $y1 $x2 $y2
    }
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

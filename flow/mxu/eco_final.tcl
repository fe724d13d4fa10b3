# Second ECO round on the routed top. The ECO stage (flow/mxu/eco.tcl) repairs on the finish stage's wiring and then
# routes every signal net again, so its result differs from what its repairs saw: in top-r8 its own view was setup
# +8.6 ps and hold +6.0 ps, and the extraction of its result gave setup -40.7 ps at SS, hold -23.4 ps at FF, 111 pins
# over the slew limit at SS (up to 513 ps behind the hold delay cells on s_axi_aresetn) and a VSS drop of 2.49%
# against the top's 2% share, at two clock buffers at a row end.
#
# This round starts from the ECO stage's database and extraction (eco.odb, eco.spef under WORK_HOME), repairs slew,
# setup and hold at every corner that the stage names in CORNERS, moves clock buffers that lie far from the supply
# vias of their rails to the nearest via, and routes again only the nets that it touched: their global routes come
# from the incremental global router, which runs around the repairs in this session, and their detailed routes
# from the detailed router, which keeps every other net's wires. It writes the stage's 6_1_fill.odb, from which the
# final report and the GDS are made again. Each run starts from the same database, so the stage repeats exactly.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(WORK_HOME)/eco.odb
set ::clock_tree_built 1
source flow/mxu/flow.sdc
set_propagated_clock [all_clocks]
source flow/mxu/final.tcl
source flow/mxu/rc.tcl
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(WORK_HOME)/eco.spef
}
# Nets that a repair makes or changes are estimated from their placement; every other net keeps its extracted
# parasitics (flow/mxu/eco.tcl gives the reason).
est::set_parasitics_src placement
source flow/mxu/eco_route.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
report_slack "routed"

# The tile master carries its M5 obstruction again in the finished database (flow/mxu/eco.tcl). The global router
# takes half of the M6 capacity away over it, so it is removed while this stage routes and put back before the
# database is written; the routing blockages over each copy (flow/mxu/macros.tcl) stay throughout.
source $::env(WORK_HOME)/tile_m5.tcl
set tile_master [[ord::get_db] findMaster mxu_tile]
set removed 0
foreach box [$tile_master getObstructions] {
    if {[[$box getTechLayer] getName] ne "M5"} continue
    odb::dbBox_destroy $box
    incr removed
}
if {$removed != [llength $tile_m5_boxes]} {
    utl::error FLW 940 "the tile master has $removed M5 obstruction boxes, and tile_m5.tcl lists [llength $tile_m5_boxes]"
}

remove_fillers
source flow/mxu/route.tcl

set before [net_pins $block]
set placed_before {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set placed_before [$inst getName] [[$inst getMaster] getName]
    }
}

# global routes for the nets that the repairs touch
global_route -start_incremental

# Clock buffers far from the supply vias of their rails. In top-r8 the VSS drop peaked at 17.4 mV at two BUFx24
# clock buffers at the west end of a row beside tile 5: the nearest M5 ground strap lies in the tile's halo, over no
# rail, so it has no via down to the rails, and their ground current ran 4.5 um along the M1 and M2 rails to the
# next strap's vias. A cell that drives a clock net and lies more than limit_um from the nearest via to M3 on either
# of its rails moves so that its centre is over the nearest ground via of its row (detailed placement then
# legalizes it). Returns the names of the moved cells.
proc rail_vias {block} {
    # rail y (database units) -> list of via x centres, per supply net
    set vias {}
    foreach name {VDD VSS} {
        set found {}
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} continue
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {![string match VIA23* [$via getName]]} continue
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                dict lappend found $y [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
        dict set vias $name $found
    }
    return $vias
}

proc nearest_via {vias net y x} {
    set best ""
    foreach rail [dict keys [dict get $vias $net]] {
        if {abs($rail - $y) > 20} continue
        foreach via_x [dict get $vias $net $rail] {
            if {$best eq "" || abs($via_x - $x) < abs($best - $x)} {
                set best $via_x
            }
        }
    }
    return $best
}

proc move_clock_cells_to_vias {block limit_um} {
    set micron [$block getDbUnitsPerMicron]
    set vias [rail_vias $block]
    set moved {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock] || [$inst getName] in $moved} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set worst 0
        set target ""
        foreach rail [list [$box yMin] [$box yMax]] {
            foreach supply {VDD VSS} {
                set via [nearest_via $vias $supply $rail $x]
                if {$via eq ""} continue
                set distance [expr {abs($via - $x)}]
                if {$distance > $worst} {
                    set worst $distance
                }
                if {$supply eq "VSS"} {
                    set target $via
                }
            }
        }
        if {$worst <= $limit_um * $micron || $target eq ""} continue
        set half [expr {([$box xMax] - [$box xMin]) / 2}]
        $inst setLocation [expr {$target - $half}] [$box yMin]
        $inst setPlacementStatus PLACED
        lappend moved [$inst getName]
        utl::info FLW 941 [format "%s moved %.2f um to the ground via at x %.2f um (its farthest rail via was %.2f um away)" \
            [$inst getName] [expr {abs($target - $x) / double($micron)}] [expr {$target / double($micron)}] \
            [expr {$worst / double($micron)}]]
    }
    utl::info FLW 942 "[llength $moved] clock cells moved to the supply vias of their rails"
    return $moved
}
set moved [move_clock_cells_to_vias $block 3.0]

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

# Cells that the ECO does not make, resize or move stay where they are: they are locked around detailed placement.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq [[$inst getMaster] getName] &&
        $name ni $moved} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_final.rpt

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
route_eco $block
if {![design_is_routed -verbose]} {
    utl::error FLW 945 "the ECO left nets unrouted"
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

foreach box $tile_m5_boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $tile_master [[[ord::get_db] getTech] findLayer M5] $x1 $y1 $x2 $y2
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

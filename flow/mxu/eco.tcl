# ECO on the routed top, on the finish stage's database and extraction (routed.odb, routed.spef under WORK_HOME).
# With ECO_MODE = repair, one round repairs slew, setup and hold at every corner of CORNERS on the extracted wires
# and legalizes only new and resized cells; the incremental global router, which runs around the repairs, gives the touched nets their
# global routes. Every signal net then loses its wires and keeps its global route, and a routing session of its own
# (flow/mxu/eco_route.tcl) routes the whole die again from those routes, as the route stage does. In top-r9, top-r10,
# top-r14 and top-r15 routing only the touched nets around the kept wires stopped on pins without access of untouched
# registers and then held at a few markers for hours (top-r15: 4 markers from the 15th to the 34th iteration), while
# routing from the global routes alone reached 0 markers in seven or eight iterations in every route stage since
# top-r13. This session writes 7_eco.odb and the SDC for the routing session; the final report extracts the result.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# The session after the swaps (ECO_INPUT) starts from their database.
set swapping [expr {$::env(ECO_MODE) in {swap swap_hold} && ![info exists ::env(ECO_INPUT)]}]
if {[info exists ::env(ECO_INPUT)]} {
    read_db $::env(ECO_INPUT)
} else {
    read_db $::env(WORK_HOME)/routed.odb
}
# A database carries no dont-use list. Without it the hold repair of top-r9 used 152 HB4xp67 cells.
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source flow/mxu/flow.sdc
set_propagated_clock [all_clocks]
source flow/mxu/final.tcl
source flow/mxu/rc.tcl
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(WORK_HOME)/routed.spef
}
# Nets that a repair makes or changes must be judged with wires. With the extracted parasitics alone the resizer
# has no estimate to renew (EST-0027): in top-r7 a net that repair_design split kept the extracted 18.9 fF of the
# whole net, so the hold repair saw 18 ps of slack where the routed result had -27 ps. With placement as the source,
# every net that a repair touches is estimated again, and every other net keeps its extracted parasitics.
source flow/mxu/eco_procs.tcl
set block [ord::get_db_block]
source $::env(WORK_HOME)/tile_m5.tcl
report_tile_abstract $block
report_slack "routed"
if {![info exists ::env(ECO_INPUT)]} {
    file delete -force $::env(RESULTS_DIR)/7_eco.odb $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/7_swapped.odb
}

# ECO_MODE = swap mends setup and hold by threshold-voltage swaps alone (flow/mxu/vt_swap.tcl), which change no
# wire, and writes the final database for the report and the GDS directly. The cells keep their extracted wires.
# ECO_MODE = swap_hold swaps too, and then mends the clock leaves, the port registers, slew and the hold misses that
# are left, as the repair does, and the routing session routes every signal net again. Those cells are placed in a
# session of its own, on the swapped database (7_swapped.odb), since the resizer stopped on the parasitics' state
# (EST-0104) after replace_cell in the same session.
source flow/mxu/vt_swap.tcl
if {$swapping} {
    set ::vt_clock_cells [clock_instances $block]
    swap_vt_for_setup $block $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) 3
    swap_vt_for_hold $block $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) 3
    swap_vt_for_setup $block $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) 1
    lassign [worst_slacks] setup hold
    utl::info FLW 960 [format "swapped: setup WNS %.1f ps; hold WNS %.1f ps" $setup $hold]
    report_check_types -max_slew -max_capacitance -violators -digits 1
    if {$::env(ECO_MODE) eq "swap_hold"} {
        orfs_write_db $::env(RESULTS_DIR)/7_swapped.odb
        exit
    }
    if {$setup < 0 || $hold < 0} {
        utl::warn FLW 989 "the swaps leave timing misses"
    }
    restore_tile_obstruction $block $tile_m5_boxes
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    exit
}

est::set_parasitics_src placement
source flow/mxu/clock_leaves.tcl
source flow/mxu/port_skew.tcl

remove_fillers
source flow/mxu/route.tcl
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_*}]

set before [net_pins $block]
set placed_before [placed_masters $block]
global_route -start_incremental

# Leaf buffers far from their registers, registers far from their clock buffer, and registers on port paths far
# from the clock's mean arrival (flow/mxu/clock_leaves.tcl, flow/mxu/port_skew.tcl), in both modes. In top-r7 80
# register clock pins were over the specification's 60 ps of clock slew at TT; in top-r17, whose ECO left these steps
# to the repair, 8 were, and 3 port registers lay over 50 ps from the mean arrival.
foreach name [move_clock_leaves $block 10.0] {
    dict unset placed_before $name
}
join_far_registers $block 30.0
balance_port_registers $block clk slow 40.0 40.0

# Every input port meets a buffer first. In top-r4 one scan input went straight to its chain's first flop.
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set loads [$net getITerms]
    if {![llength $loads]} continue
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    incr port_buffers
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name eco_port_buffer_$port_buffers -net_name eco_port_net_$port_buffers
}
utl::info FLW 964 "$port_buffers input ports buffered"

# Slew first, with the delay cells barred: in top-r7 repair_design took HB1xp67 as a buffer on long nets. The
# constant test_mode is freed meanwhile, since a constant net shows no slew: in top-r8 a port buffer on it drove the
# reset synchronizer gates with 513 ps at SS.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10 -verbose
set_case_analysis 0 [get_ports test_mode]

# Buffers are not removed, since removing one joins two nets whose global routes no longer meet at its pins. The
# setup repair also judges again, on the extracted wires, the delay cells that the clock stage's hold repair put on
# paths before routing (in top-r15 four on the aclk command pulse, where setup then missed by 72.1 ps at SS).
# After the swaps it mends only what the steps above cost.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose

# HB4xp67 stays barred: in top-r8 three of them on partial-sum wires reached 320.9 ps of slew at SS. After the
# swaps the delay cells aim at a margin of their own (ECO_HOLD_CELL_MARGIN), which keeps their nets few.
if {$::env(ECO_MODE) ne "repair"} {
    set ::env(ECO_HOLD_MARGIN) $::env(ECO_HOLD_CELL_MARGIN)
}
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 2 -verbose
set_dont_use $delay_cells
move_hold_cells_to_loads $block $placed_before 5.0

unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10 -verbose
size_up_slow_drivers $block 300.0
set_case_analysis 0 [get_ports test_mode]
report_slack "repaired"

# legalization, then a second repair if it cost slack
legalize_new_cells $block $placed_before
report_slack "legalized"
if {[lindex [worst_slacks] 0] < 0 || [lindex [worst_slacks] 1] < 0} {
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
    utl::info FLW 951 "stopping after detailed placement (ECO_STOP_AFTER_PLACEMENT)"
    exit
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Every signal net with two pins or more needs a global route: a touched net that has none stops the stage, and an
# untouched one keeps its wires (the count is logged). All others lose their wires. In top-r17 routing only the 795
# nets that the delay cells touched stopped twice in 20 minutes on register pins without access near kept wires.
set touched 0
set cleared 0
set kept_wires {}
set unguided {}
dict for {name pins} [net_pins $block] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set changed [expr {!([dict exists $before $name] && [dict get $before $name] eq $pins)}]
    incr touched $changed
    if {![llength [$net getGuides]]} {
        if {$changed} {
            lappend unguided $name
        } else {
            lappend kept_wires $name
        }
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
if {[llength $unguided]} {
    utl::error FLW 943 "[llength $unguided] touched nets have no global route, among them [lrange $unguided 0 4]"
}
if {[llength $kept_wires]} {
    utl::warn FLW 929 "[llength $kept_wires] untouched nets have no global route and keep their wires, among them [lrange $kept_wires 0 4]"
}
utl::info FLW 944 "$touched nets touched by the repair; $cleared signal nets lose their wires and are routed again from their global routes"

# The routing session reads the tile master as this one does, without its M5 obstruction.
orfs_write_db $::env(RESULTS_DIR)/7_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

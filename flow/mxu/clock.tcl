# The tree builder puts SRAMs and tiles on one macro tree, which clocks the SRAMs well ahead of the registers that
# drive and take their pins. Their clock pins are therefore taken off the clock net for the tree and joined after
# it to the leaf net nearest to each, so that every SRAM is clocked like its own registers.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
    set block [ord::get_db_block]
    set ::unclocked_banks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
        set pin [$inst findITerm clk]
        $pin disconnect
        lappend ::unclocked_banks [$inst getName]
    }
    utl::info FLW 941 "[llength $::unclocked_banks] SRAM clock pins taken off the clock net for the tree"
    return
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# leaf nets of the free-running clk tree: driven by a tree buffer and loading register clock pins
set leaves {}
foreach net [$block getNets] {
    if {![regexp {^clknet_(leaf_)?[0-9_]*clk(_regs)?$} [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set register 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [[[$term getInst] getMaster] isSequential]} {
            set register 1
            break
        }
    }
    if {$register} {
        lappend leaves [list $net [$driver getInst]]
    }
}
if {![llength $leaves]} {
    utl::error FLW 942 "no leaf net of the clock tree was found"
}

foreach name $::unclocked_banks {
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    set box [$inst getBBox]
    # the SRAM's pins are on its west edge, east when mirrored
    set x [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
        lassign $leaf net buffer
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    $pin connect $best
    utl::info FLW 943 [format "%s clock from %s, %.1f um away" $name [$best getName] \
        [expr {double($best_distance) / $micron}]]
}

# Clock pins far from their buffer get a copy of it, and leaf buffers far from their registers move to them, before
# legalization (flow/mxu/clock_leaves.tcl). The SRAMs are joined before that, so that each stays on a leaf of the
# tree builder's.
source flow/mxu/clock_leaves.tcl
estimate_parasitics -placement
set tree_arrivals [clock_pin_arrivals $block]
split_clock_leaves $block 40.0
move_clock_leaves $block 10.0
estimate_parasitics -placement
keep_clock_arrivals $block $tree_arrivals 15.0

# After the tree, port budgets move to the mean register arrival, then setup and hold are repaired. The nets changed
# above are estimated again before the SDC picks its reference register from the arrivals.
set ::clock_tree_built 1
estimate_parasitics -placement
source flow/mxu/flow.sdc
estimate_parasitics -placement

# The tree clocks the top's registers late enough to meet the tiles' own insertion delay, so the aclk tree, which
# has no tile, is delayed at its root until its registers are clocked with the clk registers, since the two clocks
# are related and their crossings are ordinary paths. The delay is made of the tree's own buffer, so that it scales
# with the clk tree from corner to corner: six delay cells (HB4xp67) in top-r4 put the aclk registers 35 ps after
# the clk registers at SS but about 100 ps before them at FF, and hold repair then put 470 ps of delay cells on the
# command pulse into the core counters, which missed setup by 38 ps.
proc mean_latency {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {!$count} {
        utl::error FLW 944 "no register of clock $clock has a clock arrival"
    }
    return [expr {$sum / $count}]
}
set core_latency [mean_latency clk]
set delays 0
while {[mean_latency aclk] < $core_latency - 13 && $delays < 60} {
    incr delays
    insert_buffer -net [get_nets s_axi_aclk] -buffer_cell BUFx24_ASAP7_75t_L \
        -buffer_name aclk_delay_$delays -net_name aclk_delay_net_$delays
    estimate_parasitics -placement
}
utl::info FLW 945 [format "aclk delayed by %d cells: mean register latency %.1f ps against %.1f ps on clk" \
    $delays [mean_latency aclk] $core_latency]

# The tree clocks each tile's pin early by its internal insertion delay, and the gated branches of the capture,
# fill and result registers reach their sinks at other times than the free branch. That leaves some thousands of
# hold repairs, mostly on the partial sums and the SRAM inputs, which the delay cells serve with fewer cells than
# buffers. The platform bars them by default. The top's hold misses are many but shallow, so the repair aims at
# 2 ps of margin rather than the tile's 10.
set ::env(HOLD_SLACK_MARGIN) 2
repair_timing_helper -setup
# The delay cells only for hold, where they serve with fewer cells than buffers. Each then moves to its loads, so
# that a wire across a tile stays on the driver's net (flow/mxu/eco_procs.tcl).
source flow/mxu/eco_procs.tcl
set placed_before [placed_masters $block]
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing_helper -hold -max_buffer_percent 40
move_hold_cells_to_loads $block $placed_before 5.0
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

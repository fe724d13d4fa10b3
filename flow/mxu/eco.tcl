# ECO on the routed top: the power grid is rebuilt from flow/mxu/pdn.tcl (ECO_REROUTE = all), clock leaf buffers far
# from their sinks are moved to them, port registers far from the mean clock arrival move to nearer leaves, setup,
# hold and slew are repaired with the layout's own extracted parasitics, and the design is
# routed again. With ECO_REROUTE = touched only the nets whose pins changed or moved lose their wires; with
# ECO_REROUTE = all every signal wire is removed and global and detailed routing run again from the start. In
# top-r5 the touched-nets mode stopped twice in detailed routing with DRT-1231 on a pin of a net it had not touched.
# ECO_REROUTE = signal does the same with the grid kept. In top-r8 the touched-nets mode left three nets in pieces
# (DRT-0206) twice, and routing every net in detail from the global routes after the incremental global router's
# end left nets without wires: that router had written no new global route (547,654 guides against the route
# stage's 547,676, with 1,142 hold buffers added), so the nets that the repair made had none.
#
# Reads the finish stage's database and parasitics (routed.odb, routed.spef under WORK_HOME) and writes the
# stage's 6_1_fill.odb, from which the final report and the GDS are made again. Each run starts from the same
# routed database, so the stage repeats exactly.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(WORK_HOME)/routed.odb
set ::clock_tree_built 1
source flow/mxu/flow.sdc
set_propagated_clock [all_clocks]
source flow/mxu/final.tcl
# wire values for the nets that the repair makes or changes
source flow/mxu/rc.tcl
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(WORK_HOME)/routed.spef
}
# The repairs below must see the nets that they make or change with wires. With the extracted parasitics alone the
# resizer has no estimate to renew (EST-0027): in top-r7 a net that repair_design split kept the extracted 18.9 fF of
# the whole net, so the hold repair saw 18 ps of slack where the routed result has -27 ps, and the ECO's port buffer
# on test_mode, with no wire at all, drove 737 ps of slew into the reset synchronizers. With placement as the
# source, every net that a repair touches is estimated again from its placement, and every other net keeps its
# extracted parasitics (a full estimate_parasitics would replace them all).
est::set_parasitics_src placement
set block [ord::get_db_block]

# every signal net's pins with their positions, to find the nets that the repair touched
proc net_pins {block} {
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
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

report_slack "routed"
set before [net_pins $block]

# Cells that the ECO does not make or resize stay where they are: they are locked around detailed placement.
set placed_before {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set placed_before [$inst getName] [[$inst getMaster] getName]
    }
}

remove_fillers
if {$::env(ECO_REROUTE) ni {touched signal all}} {
    utl::error FLW 990 "ECO_REROUTE is $::env(ECO_REROUTE); touched, signal or all"
}
set reroute_all [expr {$::env(ECO_REROUTE) in {signal all}}]

# Nets named by the markers that the route stage left (its DRC report) are routed again too.
set marker_nets {}
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $report]} {
    utl::error FLW 980 "the route stage's DRC report $report is missing"
}
set stream [open $report]
foreach line [split [read $stream] "\n"] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set marker_nets [$net getName] 1
    }
}
close $stream
utl::info FLW 981 "[dict size $marker_nets] signal nets at the route stage's DRC markers are routed again"

# The grid again from flow/mxu/pdn.tcl, so that a database routed with an older grid gets the current one. On a
# database whose floorplan already had this grid the result is the same grid.
if {$::env(ECO_REROUTE) eq "all"} {
    pdngen -ripup
    source $::env(PDN_TCL)
    pdngen
    utl::info FLW 965 "power grid rebuilt from $::env(PDN_TCL)"
}

# Fewer supply stacks over the SRAMs (flow/mxu/pdn_thin.tcl), as the current floorplan makes them; on a database
# from that floorplan nothing is left to remove.
set ::thin_supply_stacks_only 1
source flow/mxu/pdn_thin.tcl
thin_supply_stacks $block

source flow/mxu/route.tcl

# Clock leaf buffers far from their registers move to them (flow/mxu/clock_leaves.tcl); the clock stage does the
# same, so on a database from the current clock stage this moves few or none.
source flow/mxu/clock_leaves.tcl
set moved [move_clock_leaves $block 10.0]

source flow/mxu/port_skew.tcl

# Flip-flops over 30 um from their clock buffer join a nearer leaf of their branch (flow/mxu/port_skew.tcl): the
# tree's clusters are 20 um across, and in top-r7 80 register clock pins were over the specification's 60 ps of
# clock slew at TT. Their clock nets are routed again with the touched nets.
set joined [join_far_registers $block 30.0]

# Registers on port paths far from the clock's mean arrival move to a leaf nearer it (flow/mxu/port_skew.tcl),
# with 10 ps in hand against the specification's 50 ps at SS; last, since joining may move one of them.
balance_port_registers $block clk slow 40.0 40.0

# Every input port meets a buffer first. In top-r4 one scan input went straight to its chain's first flop.
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    if {![llength $loads]} continue
    incr port_buffers
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name eco_port_buffer_$port_buffers -net_name eco_port_net_$port_buffers
}
utl::info FLW 964 "$port_buffers input ports buffered"

# Slew that routing made longer than global routing foresaw: 165 pins of top-r4 were over the 320 ps limit at SS,
# mostly on the buffered partial-sum wires.
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
# The delay cells serve hold with fewer cells than buffers; the platform bars them by default, and they stay barred
# for the slew and setup repair above: in top-r7 repair_design took HB1xp67 as a buffer on long nets (277 ps of
# slew and 195 ps of delay in one cell) and the ECO ended 116 ps short of setup.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 5 -verbose

# repair_timing -hold can leave a few endpoints (RSZ-0064). Each gets a delay cell at its own pin, if its setup
# slack allows, up to three each.
set inserted 0
for {set round 0} {$round < 3} {incr round} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
        set pin [get_property $path endpoint]
        if {[get_property $pin direction] ne "input"} continue
        if {[get_property $pin slack_max] < 80} continue
        lappend ends [get_full_name $pin]
    }
    if {![llength $ends]} break
    foreach name $ends {
        incr inserted
        insert_buffer -load_pins [get_pins $name] -buffer_cell HB2xp67_ASAP7_75t_R \
            -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted
    }
}
utl::info FLW 963 "$inserted delay cells at hold endpoints that repair_timing left"
report_slack "repaired (extracted, and estimated where changed)"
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

# The incremental global router starts only now, after the repairs: with it running during them, the setup repair
# of top-r8's first ECO stopped on a net whose global route no longer reached its pins (GRT-0703). Each net that
# the ECO touched is marked for it by taking one of its pins off and on again.
if {!$reroute_all} {
    global_route -start_incremental
}
set after [net_pins $block]
set rerouted 0
dict for {name pins} $after {
    if {!$reroute_all && [dict exists $before $name] && [dict get $before $name] eq $pins &&
        ![dict exists $marker_nets $name]} continue
    set net [$block findNet $name]
    if {!$reroute_all} {
        set term [lindex [$net getITerms] 0]
        if {$term ne ""} {
            $term disconnect
            $term connect $net
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
if {$reroute_all} {
    utl::info FLW 961 "all $rerouted signal nets are routed again"
    set grt_args [expr {[info exists ::env(GLOBAL_ROUTE_ARGS)] ? $::env(GLOBAL_ROUTE_ARGS) : "-congestion_iterations 30 -verbose"}]
    global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$grt_args
} else {
    utl::info FLW 961 "$rerouted nets touched by the repair are routed again"
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
}

set_propagated_clock [all_clocks]
# Pin access again for the cells that moved or are new. In top-r5 the router stopped on an unchanged flop's scan
# enable pin without an access point (DRT-1231), on a net the ECO had not touched. When it stops so, the wires of
# every net on that cell and on the cells within 2 um of it are removed (their global routes stay) and the router
# runs again, up to eight times.
proc route_eco {block} {
    set micron [$block getDbUnitsPerMicron]
    for {set attempt 1} {$attempt <= 8} {incr attempt} {
        utl::info FLW 993 "detailed routing attempt $attempt starts"
        utl::teeStringBegin
        set failed [catch {
            pin_access
            detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -droute_end_iter 64 -verbose 1
        } result]
        set text [utl::teeStringEnd]
        if {!$failed} return
        # The router prints the nets that it left in pieces outside its logger; they are read from this stage's log,
        # after the marker of this attempt.
        if {[regexp {DRT-0206} $result]} {
            set log $::env(LOG_DIR)/[expr {[info exists ::env(RUN_LOG_NAME_STEM)] ? $::env(RUN_LOG_NAME_STEM) : "7_eco"}].log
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
        utl::warn FLW 970 "detailed routing stopped on $pin without access (attempt $attempt): $cleared nets near it lose their wires"
    }
    utl::error FLW 971 "detailed routing stopped on pins without access eight times"
}
route_eco $block
if {![design_is_routed -verbose]} {
    utl::error FLW 962 "the ECO left nets unrouted"
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The top was routed with the tile's M5 obstruction as routing blockages over each copy (flow/mxu/macros.tcl). The
# finished database gets that obstruction back on the tile master, so that the master matches the tile's own LEF.
source $::env(WORK_HOME)/tile_m5.tcl
set tile_master [[ord::get_db] findMaster mxu_tile]
set m5 [[[ord::get_db] getTech] findLayer M5]
foreach box $tile_m5_boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $tile_master $m5 $x1 $y1 $x2 $y2
}

# the final report extracts every net again and reports the slack that the ECO left
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

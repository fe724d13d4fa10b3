# The trim round's routing session (make mxu-eco-trim): routes every signal net again, those that
# flow/mxu/eco_trim.tcl left without wires among them. The database's tile master carries the tile's M5 obstruction
# again (restored for the GDS and sign-off), and a master's obstruction cannot be removed once the database is read,
# so the tiles are routed on a copy of the master without it (ECO_TRIM_OPEN_LEF, the flow's own abstract under
# another name), as in the route stage, and take their own master back before the database is written.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/7_trim.odb
set block [ord::get_db_block]
set db [ord::get_db]
source flow/mxu/eco_procs.tcl

set closed [$db findMaster mxu_tile]
read_lef -library $::env(ECO_TRIM_OPEN_LEF)
set open [$db findMaster mxu_tile_open]
if {$open eq "NULL"} {
    utl::error FLW 910 "the open tile master mxu_tile_open is not in $::env(ECO_TRIM_OPEN_LEF)"
}
foreach box [$open getObstructions] {
    if {[[$box getTechLayer] getName] eq "M5"} {
        utl::error FLW 911 "the open tile master carries an M5 obstruction"
    }
}
set tiles {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $closed} continue
    if {![$inst swapMaster $open]} {
        utl::error FLW 912 "[$inst getName] does not take the open tile master"
    }
    lappend tiles $inst
}
utl::info FLW 913 "[llength $tiles] tiles routed on the open master"

# the nets to route: every signal net with two or more pins and no wire
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
utl::info FLW 914 "[llength $unrouted] nets to route: [lrange $unrouted 0 19]"
if {![llength $unrouted]} {
    utl::error FLW 915 "no net lacks its wires; flow/mxu/eco_trim.tcl changed nothing"
}

# Global routes for all nets, and then every signal net loses its wires and is routed again from them, as in the
# ECO's routing session. Routing only the changed nets around the others stopped in top-r18 three times on pins
# without access of cells that the round had not touched, the third time after two of its iterations (1,444 and
# 677 markers), which each took over ten minutes.
source flow/mxu/route.tcl
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_trim.rpt -verbose
set cleared 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || ![llength [$net getGuides]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
utl::info FLW 919 "$cleared signal nets lose their wires and are routed again from their global routes"
route_eco $block 30
set markers $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_drc.rpt
if {[clear_marker_nets $block $markers] > 0} {
    route_eco $block 30
    if {[clear_marker_nets $block $markers 0] > 0} {
        utl::warn FLW 916 "routing markers remain after the second routing run (report above)"
    }
}
if {![design_is_routed -verbose]} {
    utl::error FLW 917 "the trim round left nets unrouted"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
foreach inst $tiles {
    if {![$inst swapMaster $closed]} {
        utl::error FLW 918 "[$inst getName] does not take its own master back"
    }
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# The ECO's routing session (flow/mxu/eco.tcl): detailed routing of the ECO's database from the global routes, with
# the tile abstract that the route stage sees, then fill, the supply connections and the tile master's M5
# obstruction back, into 6_1_fill.odb, from which the final report and the GDS are made. It holds no timing, so
# the router has the memory that the route stage's has.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/7_eco.odb
set block [ord::get_db_block]
source flow/mxu/eco_procs.tcl
source $::env(WORK_HOME)/tile_m5.tcl
report_tile_abstract $block

# pin access and detailed routing; a stop on a pin without access or on a net left in pieces clears the nets there
# and routes again (route_eco, flow/mxu/eco_procs.tcl); the route stage reached 0 markers by its 8th iteration
route_eco $block 30
set markers $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_drc.rpt
if {[clear_marker_nets $block $markers] > 0} {
    route_eco $block 30
    if {[clear_marker_nets $block $markers 0] > 0} {
        utl::warn FLW 984 "routing markers remain after the second routing run (report above)"
    }
}
if {![design_is_routed -verbose]} {
    utl::error FLW 945 "the ECO left nets unrouted"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
restore_tile_obstruction $block $tile_m5_boxes
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

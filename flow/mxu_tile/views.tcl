source $::env(SCRIPTS_DIR)/load.tcl
foreach library $::env(LIB_FILES) {
    read_liberty $library
}

# The top's own cells drive the tile pins, so the view is written without a port driver.
set ::ideal_port_drivers 1
set view $::env(VIEW)
if {$::env(VIEWS_FROM) eq "final"} {
    read_db $::env(RESULTS_DIR)/6_final.odb
    read_sdc sdc/mxu_tile.func.sdc
    read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
    read_db $::env(RESULTS_DIR)/3_place.odb
    read_sdc sdc/mxu_tile.func.sdc
    source flow/mxu_tile/rc.tcl
    estimate_parasitics -placement
}

# One view serves both of the top's modes, so the scan controls keep their arcs.
unset_case_analysis [get_ports scan_en]

# The finished tile's arcs count its own clock tree: an output's clock-to-output and an input's setup and hold are
# taken from the clock pin through the tree to the registers. With an ideal clock the arcs would leave the tree out
# (51 ps clock-to-output at FF for the partial sums, against 196 ps with it), while the top's tree clocks each tile
# early by that same insertion delay (the view's clock tree path), so the top would time every tile port about one
# insertion delay wrong. The placed tile has no tree yet, and its views keep the ideal clock.
if {$::env(VIEWS_FROM) eq "final"} {
    set_propagated_clock [all_clocks]
}

write_timing_model -library_name mxu_tile_$view $::env(WORK_HOME)/mxu_tile_$view.lib
if {$view eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(WORK_HOME)/mxu_tile.lef
    write_verilog $::env(WORK_HOME)/mxu_tile.v
}

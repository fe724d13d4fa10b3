source $::env(SCRIPTS_DIR)/load.tcl
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(VIEWS_DB)
set views $::env(VIEWS_DIR)
set view $::env(VIEW)

# parasitics, extracted as in the final report
# The kit's extraction rules hold a single corner, so the three files differ only in their date line.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/mxu_$view.spef
read_spef $views/mxu_$view.spef

# model constraints
# The functional constraints are read without their port drivers: write_timing_model counts the clock port's
# driving cell into every arc, and the chip's own cells drive these pins.
set file [open sdc/mxu.func.sdc]
set constraints [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
if {[string match *set_driving_cell* $constraints]} {
    error "views: sdc/mxu.func.sdc sets a driving cell that is not on a line of its own"
}
set file [open $::env(VIEWS_WORK)/mxu_model.sdc w]
puts -nonewline $file $constraints
close $file
read_sdc $::env(VIEWS_WORK)/mxu_model.sdc

# One view serves both modes, so the scan enable keeps its arcs.
unset_case_analysis [get_ports scan_en]

# The arcs count the top's clock tree, which the chip balances against its own. With an ideal clock the arcs of
# top-r13 were 440 to 620 ps off at SS.
set_propagated_clock [all_clocks]

# write_timing_model drops the derates, and the arcs are nominal. Nothing may time the design before it: after a
# timing update it writes the clock-to-output arcs with the late derate, while the constraint arcs stay nominal
# (res_data[5] at SS, 10 fF: 711 ps against 676 ps on top-r13). The port budgets' reference registers are therefore
# not looked up here (::clock_tree_built is left unset); the view's arcs do not depend on the port delays.
write_timing_model -library_name mxu_$view $views/mxu_$view.lib

if {$view eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_WORK)/abstract.lef
    write_verilog -remove_cells [find_physical_only_masters] $views/mxu.v
    write_verilog -include_pwr_gnd -remove_cells [find_physical_only_masters] $views/mxu_supply.v

    # supply straps on M8 and M9, which the abstract carries as the supply pins
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set file [open $::env(VIEWS_WORK)/straps.tsv w]
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} continue
                set layer [[$wire getTechLayer] getName]
                if {$layer ni {M8 M9}} continue
                puts $file [join [list $name $layer {*}[lmap value [list [$wire xMin] [$wire yMin] [$wire xMax] \
                    [$wire yMax]] { expr {double($value) / $units} }]] \t]
            }
        }
    }
    close $file
}

# Two faulty timing views for the port check's self-test, written as flow/mxu/views.tcl writes the good one but for
# one step each: mxu_driven_VIEW.lib keeps the SDC's port drivers, mxu_ideal_VIEW.lib leaves the clock ideal.
source $::env(SCRIPTS_DIR)/load.tcl
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_DIR)/mxu_$::env(VIEW).spef
read_sdc $::env(VIEWS_WORK)/mxu_model.sdc
unset_case_analysis [get_ports scan_en]
write_timing_model -library_name mxu_ideal $::env(BAD_VIEWS)/mxu_ideal_$::env(VIEW).lib

set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
write_timing_model -library_name mxu_driven $::env(BAD_VIEWS)/mxu_driven_$::env(VIEW).lib

source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan_en is left free: the tester drops it for each capture cycle and raises it again, within the shift input
# budget below, so its paths to every scan flop's select and every clock gate's test enable are timed here,
# together with the shift paths (scan_en 1) and the capture paths (scan_en 0).

# port drivers and loads
# The timing views for the top are written without a driver, because the top's own cells drive these pins.
if {![info exists ::ideal_port_drivers] || !$::ideal_port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# tile ports, 60% of the shift cycle belongs to the top
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 6000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 6000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

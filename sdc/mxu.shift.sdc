source /opt/signoff/sdc.tcl

# clocks
# In test the clock generator bypasses its divider, so both pins carry the same 100 MHz shift clock.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name aclk -period 10000 [get_ports s_axi_aclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its own delays carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# test mode: the reset synchronizers pass their pins through
set_case_analysis 1 [get_ports test_mode]
# scan_en is left free: the tester drops it for each capture cycle and raises it again, within the shift input
# budget below, so its paths to every scan flop's select and every clock gate's test enable are timed here,
# together with the shift paths (scan_en 1) and the capture paths (scan_en 0).

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# core ports
# The tester drives both resets as ordinary inputs in shift, so they are timed against the shift clock here.
set core [at_mean_arrival clk]
set core_inputs [get_ports {rst_n act_valid act_data[*] wgt_valid wgt_data[*] res_ready scan_en test_mode scan_in[*]}]
set core_outputs [get_ports {act_ready wgt_ready res_valid res_data[*] scan_out[*]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# control interface
set control [at_mean_arrival aclk]
set control_inputs [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
    s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set control_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
    s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$control -max 4000 $control_inputs
set_input_delay {*}$control -min 0 $control_inputs
set_output_delay {*}$control -max 4000 $control_outputs
set_output_delay {*}$control -min 0 $control_outputs

source /opt/signoff/sdc.tcl

# clocks
# s_axi_aclk is clk divided by two outside the block and rises with every second clk edge, so both start at 0
# and every crossing between them is an ordinary synchronous path.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name aclk -period 2000 [get_ports s_axi_aclk]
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

# functional mode: scan shift is off, the clock gates follow their enables and the reset synchronizers act
set_case_analysis 0 [get_ports test_mode]
# functional mode: every scan flop takes its data input
set_case_analysis 0 [get_ports scan_en]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# activation and weight links
set core [at_mean_arrival clk]
set link_inputs [get_ports {act_valid act_data[*] wgt_valid wgt_data[*]}]
set link_outputs [get_ports {act_ready wgt_ready}]
set_input_delay {*}$core -max 400 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 400 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# result link
set_input_delay {*}$core -max 450 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max 450 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data[*]}]

# test ports
# scan_en and test_mode are held low in function, so these delays act only where the flow leaves scan_en free for
# its hold repair. Their switching in test is timed by the shift constraints.
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max 500 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 500 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]
# scan_en holds every scan flop on its data input here, so a scan input reaches no register. The tiles' timing
# views keep their scan arcs for the shift mode, which times these paths at 10 ns, and would otherwise give them
# the functional budget. The tile pins are named as a through point, so that flat timing finds the same paths.
set_false_path -from [get_ports scan_in[*]] -through [get_pins {g_slot*.u_tile/scan_in[*]}]
# The chip observes scan_out in shift only (interface, test ports), where the shift constraints time it.
set_false_path -to [get_ports scan_out[*]]

# control interface
set control [at_mean_arrival aclk]
set control_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready
    s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set control_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
    s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$control -max 1000 $control_inputs
set_input_delay {*}$control -min 0 $control_inputs
set_output_delay {*}$control -max 1000 $control_outputs
set_output_delay {*}$control -min 0 $control_outputs

# resets
# rst_n and s_axi_aresetn clear their reset synchronizers asynchronously. They arrive at any time, so their input
# delay is zero and the path from each pin into its synchronizer is bounded instead of timed against a clock edge.
# Hold does not apply, because the synchronizers release on their own clock.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock aclk 0 [get_ports s_axi_aresetn]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n s_axi_aresetn}]
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]

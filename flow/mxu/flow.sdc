source sdc/mxu.func.sdc

# The flow repairs the shift paths together with the functional ones, so scan_en is left free here. test_mode
# stays at 0: in the flow it would only add paths from the pin through the reset bypass to the handshake
# outputs, which exist in shift alone and are timed there at 10 ns. Sign-off holds test_mode in both modes (0 in
# function, 1 in shift), holds scan_en low in function and leaves it free in shift, where its paths are timed.
unset_case_analysis [get_ports scan_en]

# scan_en switches only between shift cycles of 10 ns, where the shift constraints time it.
set_false_path -setup -from [get_ports scan_en]

# In shift the tester drives both resets as ordinary inputs, and their removal at the reset synchronizers is timed
# from the mean clock arrival (sdc/mxu.shift.sdc): on the tree of top-r3 it missed by 65 ps at FF, since the
# synchronizers sit on later leaves than the mean. The flow times that case here, so that hold repair pads those
# paths. In function the pins stay asynchronous; the padding only adds to a path that is bounded at 1 ns there.
unset_path_exceptions -hold -from [get_ports {rst_n s_axi_aresetn}]
unset_input_delay -min -clock clk [get_ports rst_n]
unset_input_delay -min -clock aclk [get_ports s_axi_aresetn]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival aclk] -min 0 [get_ports s_axi_aresetn]

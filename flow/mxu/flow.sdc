source sdc/mxu.func.sdc

# The flow repairs the shift paths together with the functional ones, so scan_en is left free here. test_mode
# stays at 0: in the flow it would only add paths from the pin through the reset bypass to the handshake
# outputs, which exist in shift alone and are timed there at 10 ns. Sign-off holds both in each mode.
unset_case_analysis [get_ports scan_en]

# scan_en switches only between shift cycles of 10 ns, where the shift constraints time it.
set_false_path -setup -from [get_ports scan_en]

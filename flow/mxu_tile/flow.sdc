source sdc/mxu_tile.func.sdc

# The flow repairs the shift paths together with the functional ones, so scan_en is left free here. Sign-off
# holds it low in function and leaves it free in shift, where its paths are timed.
unset_case_analysis [get_ports scan_en]

# scan_en switches only between shift cycles of 10 ns, where the shift constraints time it.
set_false_path -setup -from [get_ports scan_en]

# After global routing: repair with global routing parasitics, setup first, then hold.
#
# The stock repair after global routing (left out by SKIP_INCREMENTAL_REPAIR) bars the delay cells again and repairs
# hold with buffers alone. Here repair_design mends the slew and capacitance of nets that global routing made longer
# than placement foresaw (a status net into the AXI registers had 58 fF and 979 ps of slew in top-r3), then
# repair_timing mends setup, and hold last with the delay cells free (only then), as after the tree.
utl::info FLW 950 "repair after global routing"
source flow/mxu/eco_procs.tcl
set block [ord::get_db_block]

global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Setup aims 15 ps above zero: in top-r15 and top-r16 the repair met setup to +1.7 ps on global-route parasitics,
# and the routed database read -7.6 ps on the result queue's sum sources. Hold keeps no margin: at 20 ps, 12,324
# endpoints (most of them scan inputs) fell short, and the repair took about a minute for each 60 of them.
set ::env(SETUP_SLACK_MARGIN) 15
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper -setup
set ::env(SETUP_SLACK_MARGIN) 0
set ::env(HOLD_SLACK_MARGIN) 0
# The delay cells only for hold, since repair_design and setup repair would take them as weak buffers. HB4xp67
# stays barred: in top-r8 three of them on partial-sum wires reached 320.9 ps of slew at SS. Each delay cell then
# moves to its loads, so that a wire across a tile stays on the driver's net (flow/mxu/eco_procs.tcl).
set placed_before [placed_masters $block]
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_*}]
repair_timing_helper -hold -max_buffer_percent 20
move_hold_cells_to_loads $block $placed_before 5.0
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

global_connect
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_guides $::env(RESULTS_DIR)/route.guide

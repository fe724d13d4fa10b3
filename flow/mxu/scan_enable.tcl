# scan_en reaches every top flop. Timing-driven global placement crashes while it buffers that net (RSZ-2008),
# so the net is held untouched through global placement, and then gets its port buffer and its tree from
# repair_design like every other net.
set block [ord::get_db_block]
set net [$block findNet scan_en]
if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
} else {
    $net setDoNotTouch 0
    set box [[$block findBTerm scan_en] getBBox]
    insert_buffer -net scan_en -buffer_cell BUFx2_ASAP7_75t_L -buffer_name scan_en_input \
        -location [list [ord::dbu_to_microns [$box xCenter]] [expr {[ord::dbu_to_microns [$box yCenter]] - 1.0}]]
}

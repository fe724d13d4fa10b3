source flow/mxu/geometry.tcl

proc bits {name low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}

# Pins go from first to last at a fixed pitch, on the M5 tracks (x = 0.012 + 0.048 k) of the north or south edge
# or the M4 tracks (y = 0.012 + 0.048 k) of the west edge.
proc place_pins {pins edge first pitch} {
    set block [ord::get_db_block]
    set top [expr {double([[$block getDieArea] yMax]) / [$block getDbUnitsPerMicron]}]
    set position $first
    foreach pin $pins {
        set track [expr {0.012 + 0.048 * round(($position - 0.012) / 0.048)}]
        switch $edge {
            north { place_pin -pin_name $pin -layer M5 -location [list $track $top] -force_to_die_boundary }
            south { place_pin -pin_name $pin -layer M5 -location [list $track 0] -force_to_die_boundary }
            west  { place_pin -pin_name $pin -layer M4 -location [list 0 $track] -force_to_die_boundary }
        }
        set position [expr {$position + $pitch}]
    }
}

# activation link: act_data[32t+31:32t] above the bank column of slot t, bit 32t at the west end, so the bits
# rise from west to east along the whole edge
set pitch 0.48
for {set t 0} {$t < 8} {incr t} {
    set first [expr {$column_west($t) + ($column - 31 * $pitch) / 2}]
    place_pins [bits act_data [expr {32 * $t}] [expr {32 * $t + 31}]] north $first $pitch
}

# north center, west to east: the control chain's and the west tiles' scan pins, test and handshake pins, the
# weight word with the clock and core reset between its halves, the handshakes, and the east tiles' and the top's
# core chains' scan pins
set north [list "scan_in\[23\]" "scan_out\[23\]"]
for {set chain 0} {$chain < 8} {incr chain} {
    lappend north "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend north test_mode scan_en act_valid act_ready
lappend north {*}[bits wgt_data 0 63] rst_n clk {*}[bits wgt_data 64 127]
lappend north wgt_valid wgt_ready
for {set chain 8} {$chain < 23} {incr chain} {
    lappend north "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set pitch [expr {0.048 * min(10, floor(($center_width - 4.0) / [llength $north] / 0.048))}]
set first [expr {$middle - ([llength $north] - 1) * $pitch / 2}]
place_pins $north north $first $pitch

# result link on the south edge under the result queue, column 0 at the west end and the handshake in the middle
set south [concat [bits res_data 0 191] res_valid res_ready [bits res_data 192 383]]
set pitch [expr {0.048 * min(10, floor(($center_width - 4.0) / [llength $south] / 0.048))}]
set first [expr {$middle - ([llength $south] - 1) * $pitch / 2}]
place_pins $south south $first $pitch

# control interface on the west edge beside the control registers, from the top of the band down
set west [list s_axi_aclk s_axi_aresetn]
lappend west s_axi_awvalid s_axi_awready {*}[bits s_axi_awaddr 0 7]
lappend west s_axi_wvalid s_axi_wready {*}[bits s_axi_wdata 0 31] {*}[bits s_axi_wstrb 0 3]
lappend west s_axi_bvalid s_axi_bready {*}[bits s_axi_bresp 0 1]
lappend west s_axi_arvalid s_axi_arready {*}[bits s_axi_araddr 0 7]
lappend west s_axi_rvalid s_axi_rready {*}[bits s_axi_rdata 0 31] {*}[bits s_axi_rresp 0 1]
place_pins $west west [expr {$height - 1.0}] -0.192

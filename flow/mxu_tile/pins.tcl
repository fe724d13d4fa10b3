set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set width [expr {double([$die xMax]) / $micron}]
set height [expr {double([$die yMax]) / $micron}]

proc bits {name low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}

# west edge, south to north: the partial sum of each column, with the clock, reset, step and scan pins between
# columns 7 and 8
set west {}
for {set column 0} {$column < 16} {incr column} {
    if {$column == 8} {
        lappend west {*}[bits scan_in 0 0] {*}[bits scan_out 0 0] scan_en
        lappend west step_start {*}[bits step_width 0 2] rst_n clk
        lappend west {*}[bits scan_in 1 1] {*}[bits scan_out 1 1]
    }
    lappend west {*}[bits psum [expr {20 * $column}] [expr {20 * $column + 19}]]
}

# M4 tracks lie at 12 nm plus a multiple of 48 nm
proc on_track {y} {
    expr {0.012 + 0.048 * round(($y - 0.012) / 0.048)}
}

set margin 1.0
set pitch [expr {($height - 2 * $margin) / ([llength $west] - 1)}]
set y $margin
foreach pin $west {
    place_pin -pin_name $pin -layer M4 -location [list 0 [on_track $y]] -force_to_die_boundary
    set y [expr {$y + $pitch}]
}

# east edge: the activation word at the read pin pitch of the activation bank (288 nm from 60 nm), so that
# each bit runs straight across the channel to the bank beside the tile
for {set bit 0} {$bit < 128} {incr bit} {
    set y [expr {0.060 + 0.288 * $bit}]
    place_pin -pin_name "act_word\[$bit\]" -layer M4 -location [list $width $y] -force_to_die_boundary
}

# north edge, west to east: the weight word with its write and column select in the middle. The weight broadcast
# runs in the top's north band and drops straight onto these pins, so that M6 over the tiles is left to the
# partial sums. The pins reach 288 nm into the tile (84 nm by default), so that the top's landings on them, from M5
# or through V5 from an M6 track, end on the pin: the tile's obstruction covers the rest of its M5, and in top-r7 25
# landings on 84 nm pins reached up to 43 nm past their lower end into it (M5 shorts in sign-off).
set north [concat [bits wgt_word 0 63] wgt_write [bits wgt_column 0 3] [bits wgt_word 64 127]]
set pitch 0.24
set first [expr {($width - ([llength $north] - 1) * $pitch) / 2}]
foreach pin $north {
    set x [expr {0.012 + 0.048 * round(($first - 0.012) / 0.048)}]
    place_pin -pin_name $pin -layer M5 -location [list $x $height] -pin_size {0.024 0.288} \
        -force_to_die_boundary
    set first [expr {$first + $pitch}]
}

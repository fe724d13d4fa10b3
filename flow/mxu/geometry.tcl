set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# macro sizes
set tile_master [$db findMaster mxu_tile]
set bank_master [$db findMaster fakeram_256x128]
set tile_width [expr {double([$tile_master getWidth]) / $micron}]
set tile_height [expr {double([$tile_master getHeight]) / $micron}]
set bank_width [expr {double([$bank_master getWidth]) / $micron}]
set bank_height [expr {double([$bank_master getHeight]) / $micron}]

# Partition edges lie on a 0.432 um grid, the least common multiple of the site width (0.054 um) and the M1, M3
# (0.036 um) and M5 (0.048 um) pitches. Heights are multiples of 2.16 um, eight rows and 45 M4 tracks.
set grid 0.432
set rows 2.16

# A slot is, from the center outward, the tile, a channel, the bank column and a channel. The channels take the
# descending weight and control wires and the bank's input buffers, and stay within the 12 um limit.
set channel [expr {$grid * round(10.0 / $grid)}]
set column [expr {$grid * ceil($bank_width / $grid)}]
set slot [expr {$tile_width + 2 * $channel + $column}]

# The north band above the tiles carries the weight broadcast and the step control.
set band [expr {$rows * round(17.0 / $rows)}]
set height [expr {$tile_height + $band}]

# keep-out around every macro, also the row cut of the tap cell step
set halo $::env(MACRO_ROWS_HALO_X)

# slot positions, once the die exists; slot t counts from the west, the east four are R0 and the west four MY
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $micron}]
set middle [expr {$width / 2}]
set center_width [expr {$width - 8 * $slot}]
set center_west [expr {$middle - $center_width / 2}]
set center_east [expr {$middle + $center_width / 2}]
for {set t 0} {$t < 8} {incr t} {
    if {$t >= 4} {
        set tile_x($t) [expr {$center_east + ($t - 4) * $slot}]
        set orientation($t) R0
        set inner_west($t) [expr {$tile_x($t) + $tile_width}]
        set column_west($t) [expr {$inner_west($t) + $channel}]
        set bank_x($t) $column_west($t)
        set outer_west($t) [expr {$column_west($t) + $column}]
    } else {
        set slot_east [expr {$center_west - (3 - $t) * $slot}]
        set tile_x($t) [expr {$slot_east - $tile_width}]
        set orientation($t) MY
        set inner_west($t) [expr {$tile_x($t) - $channel}]
        set column_west($t) [expr {$inner_west($t) - $column}]
        set bank_x($t) [expr {$inner_west($t) - $bank_width}]
        set outer_west($t) [expr {$slot_east - $slot}]
    }
}

# The weight bank stands at the north edge of the center column, on its middle line, with its pins facing west
# toward the sequencer and the weight link.
set weight_bank_x [expr {$grid * round(($middle - $bank_width / 2) / $grid)}]
set weight_bank_y [expr {$height - $bank_height}]

# Assumed bumps: 16 um pads at a 40 um pitch in four rows, VDD and VSS alternating along each row and between the
# rows, so that every pad's four nearest neighbours are of the other net. With two rows the mesh had to carry each
# pad's current 40 um sideways on M8, and the cells' worst static drop was about twice that with four.
set bump_pitch 40.0
set bump_pad 16.0
set bump_count [expr {int(($width - $bump_pad) / $bump_pitch) + 1}]
set bump_first [expr {0.08 * round(($middle - ($bump_count - 1) * $bump_pitch / 2) / 0.08)}]
set bump_rows {}
for {set row 0} {$row < 4} {incr row} {
    lappend bump_rows [expr {$height * (2 * $row + 1) / 8}]
}

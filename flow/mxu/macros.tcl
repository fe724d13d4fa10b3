source flow/mxu/geometry.tcl

# tiles and activation banks by slot, the weight bank in the center
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^g_slot\\?\[(\d)\\?\]\.(u_tile|u_act_bank)} $name -> t unit]} {
        if {$master eq "fakeram_256x128"} {
            place_macro -macro_name $name -location [list $weight_bank_x $weight_bank_y] -orientation R0
        }
        continue
    }
    if {$unit eq "u_tile"} {
        place_macro -macro_name $name -location [list $tile_x($t) 0] -orientation $orientation($t)
    } else {
        place_macro -macro_name $name -location [list $bank_x($t) 0] -orientation $orientation($t)
    }
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        utl::error FLW 931 "[$inst getName] was not placed"
    }
    utl::info FLW 932 [format "%s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}]]
}

# Units that the placer would not find on its own are held in their part of the floorplan by a region.
proc confine {name box pattern} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}] \
        [expr {round($x2 * $micron)}] [expr {round($y2 * $micron)}]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            $group addInst $inst
            incr count
        }
    }
    if {!$count} {
        utl::error FLW 933 "region $name holds no cell"
    }
    utl::info FLW 934 "region $name holds $count cells"
}

# Fill slice t stands in the bank column above its bank. The band above stays open for the activation port
# buffers and the weight broadcast. The detailed placer's region check fails any member in a region's top row
# (DPL-0033 on registers of the fill slices in top-r7's first placements, with the region ending at the tiles' top
# and also one row lower), so that row is a placement blockage.
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $micron}]
for {set t 0} {$t < 8} {incr t} {
    confine fill_slice_$t [list $column_west($t) [expr {$bank_height + $halo}] \
        [expr {$column_west($t) + $column}] $tile_height] [format {^g_slot\\?\[%d\\?\]\.u_fill_slice/} $t]
    odb::dbBlockage_create $block [expr {round($column_west($t) * $micron)}] \
        [expr {round(($tile_height - $row_height) * $micron)}] \
        [expr {round(($column_west($t) + $column) * $micron)}] [expr {round($tile_height * $micron)}]
}

# control registers at the west end of the band, beside the control pins
confine control [list 0 [expr {$tile_height + $halo}] $slot $height] {^u_(regs|control_reset_sync)/}

# The capture registers of each side stand in a strip along the edge of the center column that faces its four
# tiles, where their partial sums arrive. Each strip is sized for its registers and clock gates at 60%.
set capture_area 0.0
foreach inst [$block getInsts] {
    if {[regexp {^u_reduce/g_capture\\?\[[0-3]\\?\]\.} [$inst getName]]} {
        set master [$inst getMaster]
        set capture_area [expr {$capture_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    }
}
set strip [expr {$grid * ceil($capture_area / 0.6 / $height / $grid)}]
confine capture_west [list [expr {$center_west + $halo}] 0 [expr {$center_west + $halo + $strip}] $height] \
    {^u_reduce/g_capture\\?\[[0-3]\\?\]\.}
confine capture_east [list [expr {$center_east - $halo - $strip}] 0 [expr {$center_east - $halo}] $height] \
    {^u_reduce/g_capture\\?\[[4-7]\\?\]\.}
utl::info FLW 935 [format "capture strips %.3f um wide for %.0f um2 of cells each" $strip $capture_area]

# The global router takes half of the M6 capacity away over a macro's M5 obstruction, which leaves too little for
# the partial sums that cross the inner tiles. The top's flow therefore reads the tile's LEF without that
# obstruction (flow/mxu/tile_lef.py), and the same rectangles become routing blockages over each placed tile. The
# detailed router honours both alike. Windows are left over the tile's own M5 pins, so that they are reached from
# M6, and the global router then counts every M6 track over the tiles. A blockage is wide metal to the router, which
# keeps 72 nm from it (M5's spacing table above 25 nm of width): windows of 60 nm to each side of a pin left two
# spacing markers at every weight pin in detailed routing. At 84 nm the pin keeps its spacing, and the neighbouring
# tracks, which the tile's own wiring may use, stay closed. Below, the window ends at the pin's lower end: the
# tile's obstruction covers its M5 there, and in top-r7, with windows 200 nm deeper than the 84 nm pins, 25 landings
# reached into it (M5 shorts in sign-off). The pins are now 288 nm deep (flow/mxu_tile/pins.tcl).
source $::env(WORK_HOME)/tile_m5.tcl
set m5 [[$db getTech] findLayer M5]
set tile_master [$db findMaster mxu_tile]
set tile_size [$tile_master getWidth]
set windows {}
set pin_bottom [$tile_master getHeight]
foreach mterm [$tile_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne $m5} continue
            lappend windows [list [expr {[$box xMin] - 84}] [expr {[$box xMax] + 84}]]
            set pin_bottom [expr {min($pin_bottom, [$box yMin])}]
        }
    }
}
set windows [lsort -integer -index 0 $windows]

proc block_m5 {block layer inst x1 y1 x2 y2} {
    set master [$inst getMaster]
    if {[$inst getOrient] eq "MY"} {
        lassign [list [expr {[$master getWidth] - $x2}] [expr {[$master getWidth] - $x1}]] x1 x2
    }
    set origin [$inst getBBox]
    odb::dbObstruction_create $block $layer [expr {[$origin xMin] + $x1}] [expr {[$origin yMin] + $y1}] \
        [expr {[$origin xMin] + $x2}] [expr {[$origin yMin] + $y2}]
}

set blockages 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tile_master} continue
    foreach box $tile_m5_boxes {
        lassign $box x1 y1 x2 y2
        block_m5 $block $m5 $inst $x1 $y1 $x2 [expr {min($y2, $pin_bottom)}]
        incr blockages
        if {$y2 <= $pin_bottom} continue
        set left $x1
        foreach window $windows {
            lassign $window from to
            if {$from > $left} {
                block_m5 $block $m5 $inst $left $pin_bottom [expr {min($from, $x2)}] $y2
                incr blockages
            }
            set left [expr {max($left, $to)}]
        }
        if {$left < $x2} {
            block_m5 $block $m5 $inst $left $pin_bottom $x2 $y2
            incr blockages
        }
    }
}
utl::info FLW 937 "$blockages M5 blockages over the tiles, with [llength $windows] pin windows each"

# The die's south and north edges carry no row. A supply rail on the die's edge is cut to half its width, too
# narrow for a via, so in top-r4 the south rail (VSS) was joined to nothing and the 548 cells of the first row had
# no ground. The tiles and banks still stand on those edges.
set die [$block getDieArea]
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
        odb::dbRow_destroy $row
        incr removed
    }
}
if {$removed != 2} {
    utl::error FLW 938 "expected one row on each of the die's south and north edges, found $removed"
}
utl::info FLW 939 "rows on the die's south and north edges removed"

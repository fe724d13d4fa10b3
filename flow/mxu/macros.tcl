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
# buffers and the weight broadcast.
for {set t 0} {$t < 8} {incr t} {
    confine fill_slice_$t [list $column_west($t) [expr {$bank_height + $halo}] \
        [expr {$column_west($t) + $column}] $tile_height] [format {^g_slot\\?\[%d\\?\]\.u_fill_slice/} $t]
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

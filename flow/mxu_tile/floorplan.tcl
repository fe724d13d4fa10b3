read_db $::env(RESULTS_DIR)/1_synth.odb
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# cell area as it will be placed, with every plain flop already a scan flop
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^DFFHQNx([1-3])_(.*)$} $name -> drive flavour]} {
        set master [$db findMaster SDFHx${drive}_$flavour]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

# The die is 126 um tall, which the strip leaves the tiles under the north band. The core width follows from the
# utilization, with an allowance for the buffers and resized cells that placement adds.
set utilization 0.58
set allowance 1.03
set die_height 126.0

# The core sits 1.08 um (four rows) inside the die at the south and north and 0.864 um at the sides, so that the
# outer rails and the endcaps stay inside the die and the pins keep clear of them. Sizes are rounded to 2.16 um in
# height (eight rows, and the M4 pitch) and 0.432 um in width (the site and the M1, M3 and M5 pitches), so that
# every copy of the tile, mirrored or not, lands on the top's grid.
set height [expr {2.16 * round(($die_height - 2 * 1.08) / 2.16)}]
set width [expr {0.432 * ceil($area * $allowance / $utilization / $height / 0.432)}]
set die [format "0 0 %.3f %.3f" [expr {$width + 2 * 0.864}] [expr {$height + 2 * 1.08}]]
set core [format "0.864 1.080 %.3f %.3f" [expr {$width + 0.864}] [expr {$height + 1.08}]]

set file [open $::env(WORK_HOME)/outline.mk w]
puts $file "export DIE_AREA = $die"
puts $file "export CORE_AREA = $core"
close $file
utl::info FLW 910 [format "core %.3f x %.3f um for %.0f um2 of cells, die %s" $width $height $area $die]

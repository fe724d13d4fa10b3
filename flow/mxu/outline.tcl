read_db $::env(RESULTS_DIR)/1_synth.odb
source flow/mxu/geometry.tcl

# cell area of the center column's units, with every plain flop at the size of its scan twin; the fill slices
# stand in the bank columns and the control registers at the west end of the band
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || [string match *u_fill_slice/* $name] || [string match u_regs/* $name]} continue
    if {[regexp {^DFFHQNx([1-3])_(.*)$} [$master getName] -> drive flavour]} {
        set master [$db findMaster SDFHx${drive}_$flavour]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

# The center column holds these cells at 45% and the weight bank with its keep-out. The low utilization leaves
# room for the buffers of the partial-sum and weight wires and for the 2,560 partial-sum wires that end there.
set utilization 0.45
set weight_bank_area [expr {($bank_width + 2 * $halo) * ($bank_height + $halo)}]
set center_width [expr {($area / $utilization + $weight_bank_area) / $height}]
set center_width [expr {2 * $grid * ceil($center_width / 2 / $grid)}]
set width [expr {$center_width + 8 * $slot}]

set outline [format "0 0 %.3f %.3f" $width $height]
set file [open $::env(WORK_HOME)/outline.mk w]
puts $file "export DIE_AREA = $outline"
puts $file "export CORE_AREA = $outline"
close $file
utl::info FLW 930 [format "center column %.3f um for %.0f um2 of cells, slot %.3f um, die %.3f x %.3f um" \
    $center_width $area $slot $width $height]

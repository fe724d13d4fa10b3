read_db $::env(RESULTS_DIR)/2_floorplan.odb
source flow/mxu/geometry.tcl

# M9 strap centres of each supply net
foreach net {VDD VSS} {
    set straps($net) {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps($net) [expr {double([$box xMin] + [$box xMax]) / 2 / $micron}]
            }
        }
    }
    set straps($net) [lsort -real $straps($net)]
}

# Each pad feeds every strap of its net that it covers, at its centre line and 6 um above and below.
set sources(VDD) {}
set sources(VSS) {}
set row 0
foreach y $bump_rows {
    for {set column 0} {$column < $bump_count} {incr column} {
        set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        set x [expr {$bump_first + $column * $bump_pitch}]
        set fed 0
        foreach strap $straps($net) {
            if {abs($strap - $x) > $bump_pad / 2} continue
            foreach offset {-6.0 0.0 6.0} {
                lappend sources($net) [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
            }
            incr fed
        }
        if {$fed < 2} {
            utl::error FLW 940 [format "the %s pad at %.3f %.3f covers %d M9 straps of its net" $net $x $y $fed]
        }
    }
    incr row
}

set file [open $::env(WORK_HOME)/bumps.toml w]
puts $file "# Assumed bump map of the top, written by flow/mxu/bumps.tcl from the floorplan: 16 um pads at a 40 um pitch"
puts $file "# in four rows, VDD and VSS alternating, each pad fed at three points on every M9 strap of its net under it."
puts $file "\[power\]"
foreach net {VDD VSS} {
    puts $file "sources.$net = \["
    puts $file "    [join $sources($net) ",\n    "],"
    puts $file "\]"
}
close $file
utl::info FLW 941 "bumps: [llength $sources(VDD)] VDD and [llength $sources(VSS)] VSS source points"

# Clock leaf buffers whose registers lie mostly elsewhere. In top-r5 the gated weight-word tree had its last level
# near its clock gate, up to 67 um from its registers, which gave 134 ps of clock slew at TT against the
# specification's 60. Each leaf buffer (clkbuf_*) with at least four registers whose centre lies more than
# limit_um away moves to that centre; the parent net takes the long wire, driven by a larger buffer. The caller
# legalizes the moved buffers. Returns the names of the moved buffers.
proc move_clock_leaves {block limit_um} {
    set micron [$block getDbUnitsPerMicron]
    set moved {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set buffer [$driver getInst]
        if {![string match clkbuf_* [$buffer getName]]} continue
        set count 0
        set sum_x 0.0
        set sum_y 0.0
        foreach term [$net getITerms] {
            if {$term eq $driver} continue
            set inst [$term getInst]
            if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
        if {$count < 4} continue
        set box [$buffer getBBox]
        set centre_x [expr {$sum_x / $count}]
        set centre_y [expr {$sum_y / $count}]
        set half_x [expr {([$box xMax] - [$box xMin]) / 2.0}]
        set half_y [expr {([$box yMax] - [$box yMin]) / 2.0}]
        set offset [expr {abs($centre_x - [$box xMin] - $half_x) + abs($centre_y - [$box yMin] - $half_y)}]
        if {$offset <= $limit_um * $micron} continue
        $buffer setLocation [expr {round($centre_x - $half_x)}] [expr {round($centre_y - $half_y)}]
        $buffer setPlacementStatus PLACED
        lappend moved [$buffer getName]
        utl::info FLW 966 [format "%s moved %.1f um to the centre of its %d registers" [$buffer getName] \
            [expr {$offset / $micron}] $count]
    }
    utl::info FLW 967 "[llength $moved] clock leaf buffers moved"
    return $moved
}

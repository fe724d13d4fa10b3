# Procedures on the top's supply grid for the second ECO round (flow/mxu/eco_final.tcl): where the rails' vias up
# to M3 lie, how far a cell is from them, and via stacks under the M5 straps that stand just beyond a row's end.

# rail y (database units) -> list of via x centres, per supply net
proc rail_vias {block} {
    set vias {}
    foreach name {VDD VSS} {
        set found {}
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} continue
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {![string match VIA23* [$via getName]]} continue
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                dict lappend found $y [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
        dict set vias $name $found
    }
    return $vias
}

proc nearest_via {vias net y x} {
    set best ""
    foreach rail [dict keys [dict get $vias $net]] {
        if {abs($rail - $y) > 20} continue
        foreach via_x [dict get $vias $net $rail] {
            if {$best eq "" || abs($via_x - $x) < abs($best - $x)} {
                set best $via_x
            }
        }
    }
    return $best
}

# the largest distance from a cell's centre x to the nearest via of each supply on each of its rails
proc rail_via_distance {vias y_low y_high x} {
    set worst 0
    foreach rail [list $y_low $y_high] {
        foreach supply {VDD VSS} {
            set via [nearest_via $vias $supply $rail $x]
            if {$via eq ""} continue
            set worst [expr {max($worst, abs($via - $x))}]
        }
    }
    return $worst
}

# Cells that drive a clock net and lie more than limit_um from the nearest via to M3 of either supply on either of
# their rails. Each is returned as {x1 y1 x2 y2 name distance}: its box, 2 um wider on each side and reaching 10
# database units past its rails.
proc far_clock_cells {block limit_um} {
    set micron [$block getDbUnitsPerMicron]
    set vias [rail_vias $block]
    set spots {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set worst [rail_via_distance $vias [$box yMin] [$box yMax] $x]
        if {$worst <= $limit_um * $micron} continue
        lappend spots [list [expr {[$box xMin] - 2 * $micron}] [expr {[$box yMin] - 10}] \
            [expr {[$box xMax] + 2 * $micron}] [expr {[$box yMax] + 10}] [$inst getName] $worst]
    }
    return $spots
}

# Each tile's halo carries M5 straps of the grid that stand over no row, so they have no vias down to the rails, and
# a cell at the row's end beside one draws its current along the rails to the next strap over the rows, 5.4 um
# away. In top-r8 the VSS drop peaked at 17.4 mV (2.49% against the top's 2% share) at three BUFx24 clock buffers
# at such a row end beside tile 5, 4.35 um from the nearest VSS rail via, with the halo's VSS strap 0.07 um beyond
# the row's end; a trial with stacks there alone moved the peak to a clock cell beside tile 2, whose halo strap is
# 0.89 um beyond its row's end. For each rail of a strap's net that ends within reach_um of the strap (the halo is
# 1.08 um wide), and that one of the spots (far_clock_cells) covers, the M2 rail is extended under the strap and
# joined to it by the grid's own stack from a rail crossing (VIA23, the M3 pad, VIA34 and VIA45), copied from an
# existing stack of the same net. Where the stack's metal would come within 40 nm of a signal wire
# (signal_wires_near), its upper vias move along the strap by up to 144 nm on a taller M3 pad; where no such place
# is free, the rail gets no stack. No signal wire is moved. Returns the new shapes as {name x1 y1 x2 y2}.
proc halo_rail_stacks {block spots {reach_um 1.1}} {
    set micron [$block getDbUnitsPerMicron]
    set reach [expr {round($reach_um * $micron)}]
    set tech [[$block getDataBase] getTech]
    set m2 [$tech findLayer M2]
    set m3 [$tech findLayer M3]
    set added 0
    set shapes {}
    set candidates {}
    set stacks {}
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        set straps {}
        set rails {}
        set template ""
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$template eq "" && $via ne "NULL" && [string match VIA23* [$via getName]]} {
                        set template [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                    }
                    continue
                }
                set layer [[$box getTechLayer] getName]
                if {$layer eq "M5" && [$box getWireShapeType] eq "STRIPE"} {
                    lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                } elseif {$layer eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
                    lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        if {$template eq ""} {
            utl::error FLW 955 "$name has no rail via stack (VIA23) to copy"
        }
        # the stack at the template: its vias up to M5 and its M3 pad, as offsets from the stack's centre
        lassign $template tx ty
        set stack {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {abs(([$box xMin] + [$box xMax]) / 2 - $tx) > 5 || abs(([$box yMin] + [$box yMax]) / 2 - $ty) > 5} continue
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL" || ![regexp {^VIA(23|34|45)} [$via getName]]} continue
                    lappend stack [list via $via [expr {[$box xMin] - $tx}] [expr {[$box yMin] - $ty}] \
                        [expr {[$box xMax] - $tx}] [expr {[$box yMax] - $ty}]]
                } elseif {[[$box getTechLayer] getName] eq "M3"} {
                    lappend stack [list M3 [$box getWireShapeType] [expr {[$box xMin] - $tx}] [expr {[$box yMin] - $ty}] \
                        [expr {[$box xMax] - $tx}] [expr {[$box yMax] - $ty}]]
                }
            }
        }
        set kinds [lsort [lmap shape $stack {lindex $shape 0}]]
        if {$kinds ne {M3 via via via}} {
            utl::error FLW 956 "the rail via stack of $name at $template has $kinds, not three vias and an M3 pad"
        }
        foreach strap $straps {
            lassign $strap sx1 sy1 sx2 sy2
            set sx [expr {($sx1 + $sx2) / 2}]
            foreach rail $rails {
                lassign $rail rx1 ry1 rx2 ry2
                if {$ry1 < $sy1 || $ry2 > $sy2} continue
                if {$rx1 >= $sx2 && $rx1 - $sx2 <= $reach} {
                    set ex1 $sx1
                    set ex2 $rx1
                } elseif {$sx1 >= $rx2 && $sx1 - $rx2 <= $reach} {
                    set ex1 $rx2
                    set ex2 $sx2
                } else {
                    continue
                }
                set ry [expr {($ry1 + $ry2) / 2}]
                set wanted 0
                foreach spot $spots {
                    lassign $spot wx1 wy1 wx2 wy2
                    if {$ry >= $wy1 && $ry <= $wy2 && $sx >= $wx1 - $reach && $sx <= $wx2 + $reach} {
                        set wanted 1
                        break
                    }
                }
                if {!$wanted} continue
                # The stack's metal on each routing layer, for the check against signal wires. Where the rail's own
                # height is taken on M4, VIA34 and VIA45 may stand up to 144 nm above or below it, on a taller M3 pad.
                foreach dy {0 48 -48 96 -96 144 -144} {
                    set metal [list M2 [list $ex1 $ry1 $ex2 $ry2]]
                    set pad {}
                    foreach shape $stack {
                        if {[lindex $shape 0] eq "via"} {
                            lassign $shape - via dx1 dy1 dx2 dy2
                            regexp {^VIA(\d)(\d)} [$via getName] -> low high
                            set shift [expr {$low == 2 ? 0 : $dy}]
                            set box [list [expr {$sx + $dx1}] [expr {$ry + $shift + $dy1}] [expr {$sx + $dx2}] [expr {$ry + $shift + $dy2}]]
                            lappend metal M$low $box M$high $box
                        } else {
                            lassign $shape - type dx1 dy1 dx2 dy2
                            set pad [list [expr {$sx + $dx1}] [expr {$ry + min(0, $dy) + $dy1}] \
                                [expr {$sx + $dx2}] [expr {$ry + max(0, $dy) + $dy2}] $type]
                            lappend metal M3 [lrange $pad 0 3]
                        }
                    }
                    lappend candidates [list $name $sx $ry $dy $ex1 $ry1 $ex2 $ry2 $metal $pad]
                }
            }
        }
        dict set stacks $name $stack
    }
    # Signal wires that come within space of a candidate stack's metal on M2 to M4: the stack is left out, so that
    # no signal net is routed again for it (in top-r10 clock nets routed again came out up to three times longer).
    set blocked [signal_wires_near $block $candidates [expr {round(0.04 * $micron)}]]
    set nearby {}
    set done {}
    foreach candidate $candidates {
        lassign $candidate name sx ry dy ex1 ry1 ex2 ry2 metal pad
        set rail "$name $sx $ry"
        if {[dict exists $done $rail]} continue
        if {[dict exists $blocked "$rail $dy"]} {
            dict lappend nearby $rail {*}[dict get $blocked "$rail $dy"]
            if {$dy != -144} continue
            utl::info FLW 961 [format "%s rail at y %.3f um: no stack under the strap at x %.3f um, which would meet %s" \
                $name [expr {$ry / double($micron)}] [expr {$sx / double($micron)}] [join [lsort -unique [dict get $nearby $rail]] ", "]]
            continue
        }
        dict set done $rail $dy
        set net [$block findNet $name]
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $swire $m2 $ex1 $ry1 $ex2 $ry2 FOLLOWPIN
        lappend shapes [list M2 $ex1 $ry1 $ex2 $ry2]
        foreach shape [dict get $stacks $name] {
            if {[lindex $shape 0] ne "via"} continue
            lassign $shape - via dx1 dy1 dx2 dy2
            set y [expr {[string match VIA23* [$via getName]] ? $ry : $ry + $dy}]
            set sbox [odb::dbSBox_create $swire $via $sx $y STRIPE]
            if {[$sbox xMin] != $sx + $dx1 || [$sbox yMin] != $y + $dy1 ||
                [$sbox xMax] != $sx + $dx2 || [$sbox yMax] != $y + $dy2} {
                utl::error FLW 957 "[$via getName] came out at [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax], not at the template's offsets from $sx $y"
            }
            lappend shapes [list [$via getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
        lassign $pad x1 y1 x2 y2 type
        odb::dbSBox_create $swire $m3 $x1 $y1 $x2 $y2 $type
        lappend shapes [list M3 $x1 $y1 $x2 $y2]
        utl::info FLW 958 [format "%s rail at y %.3f um joined to the strap at x %.3f um beyond the row's end (upper vias %+d nm)" \
            $name [expr {$ry / double($micron)}] [expr {$sx / double($micron)}] $dy]
        incr added
    }
    utl::info FLW 959 "$added rail via stacks added under supply straps beyond row ends"
    return $shapes
}

# Signal wires within space of the metal of halo_rail_stacks' candidates. Returns a dict from "net x y dy" of each
# blocked candidate to the signal nets that it would meet. Only nets whose pins lie within 10 um of a candidate are
# read, since a wire keeps near its global route.
proc signal_wires_near {block candidates space} {
    set micron [$block getDbUnitsPerMicron]
    set reach [expr {10 * $micron}]
    set blocked {}
    if {![llength $candidates]} {
        return $blocked
    }
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set terms [$net getTermBBox]
        set near {}
        foreach candidate $candidates {
            lassign $candidate - sx ry
            if {$sx >= [$terms xMin] - $reach && $sx <= [$terms xMax] + $reach &&
                $ry >= [$terms yMin] - $reach && $ry <= [$terms yMax] + $reach} {
                lappend near $candidate
            }
        }
        if {![llength $near]} continue
        set iterator [odb::dbWirePathItr]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                set layers {}
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                        lappend layers [$layer getName]
                    }
                } else {
                    lappend layers [[$shape getTechLayer] getName]
                }
                foreach candidate $near {
                    lassign $candidate name sx ry dy - - - - metal
                    foreach {layer box} $metal {
                        if {$layer ni $layers} continue
                        lassign $box x1 y1 x2 y2
                        if {[$shape xMax] + $space <= $x1 || [$shape xMin] - $space >= $x2 ||
                            [$shape yMax] + $space <= $y1 || [$shape yMin] - $space >= $y2} continue
                        set key "$name $sx $ry $dy"
                        if {![dict exists $blocked $key] || [$net getName] ni [dict get $blocked $key]} {
                            dict lappend blocked $key [$net getName]
                        }
                    }
                }
            }
        }
    }
    return $blocked
}

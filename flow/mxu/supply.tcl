# Supply stacks over the SRAMs. flow/mxu/pdn.tcl joins every M5 strap to each of four M8 straps per 10.8 um; each
# M5 to M8 stack leaves an M6 pad 0.44 um tall. In top-r7 the route stage's last 70 markers all lay over the weight
# bank and along its pin edge, where the weight-word broadcast crosses on M6 (M6 spacing to those pads). The tiles
# need all four straps (their supply pins are fed at their middle height); an SRAM draws little. Over each SRAM and
# 1.5 um beyond its edges, the stacks to the second VDD strap (0.72 um above the centre strap) and to the
# half-pitch VSS strap are removed, which leaves the density that top-r5 routed clean with. The M8 straps stay.
proc thin_supply_stacks {block} {
    set micron [$block getDbUnitsPerMicron]
    set tile_height [expr {double([[[ord::get_db] findMaster mxu_tile] getHeight]) / $micron}]
    set pitch 10.8
    set centre [expr {fmod($tile_height / 2, $pitch)}]
    set margin [expr {round(1.5 * $micron)}]
    set windows {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
        set box [$inst getBBox]
        lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    if {![llength $windows]} {
        utl::error FLW 978 "no SRAM found for the supply stacks"
    }
    set layers {M5 M6 M7}
    set removed 0
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    if {[[$via getBottomLayer] getName] ni $layers} continue
                } elseif {[[$box getTechLayer] getName] ni {M6 M7}} {
                    continue
                }
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set inside 0
                foreach window $windows {
                    lassign $window x1 y1 x2 y2
                    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                        set inside 1
                        break
                    }
                }
                if {!$inside} continue
                # which M8 strap the stack serves: its offset from the centre strap within the pitch
                set offset [expr {fmod(double($y) / $micron - $centre + 10 * $pitch, $pitch)}]
                if {abs($offset - 0.72) < 0.3 || abs($offset - $pitch / 2) < 0.3} {
                    odb::dbSBox_destroy $box
                    incr removed
                }
            }
        }
    }
    utl::info FLW 979 "$removed supply via and pad shapes removed over [llength $windows] SRAMs"
    return $removed
}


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
# the row's end. Every rail of a strap's net that ends within reach_um of the strap (the halo is 1.08 um wide) is
# therefore extended on M2 under the strap and joined to it by the grid's own stack from a rail crossing (VIA23,
# the M3 pad, VIA34 and VIA45), copied from an existing stack of the same net. Where the stack would come within
# clearance_um of a macro, or within pin_clearance_um of the M4 track in front of a macro's pin on its side (about
# two M4 spacings), its upper vias move along the
# strap by up to 144 nm on a taller M3 pad; where no such place is free, the rail gets no stack. In top-r12 seven
# stacks placed without that rule over two SRAMs' edges shorted with their M4 pins and obstructions.
# Returns the new shapes as {name x1 y1 x2 y2}.
proc halo_rail_stacks {block {reach_um 1.1} {clearance_um 0.1} {pin_clearance_um 0.05}} {
    set micron [$block getDbUnitsPerMicron]
    set reach [expr {round($reach_um * $micron)}]
    set clearance [expr {round($clearance_um * $micron)}]
    set pin_clearance [expr {round($pin_clearance_um * $micron)}]
    set tech [[$block getDataBase] getTech]
    set m2 [$tech findLayer M2]
    set m3 [$tech findLayer M3]
    set added 0
    set shapes {}
    set candidates {}
    set stacks {}

    # keep-outs: each macro, and the M4 track in front of each of its M4 pins out to the end of a stack's reach
    set keepouts {}
    set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $micron)}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend keepouts [list all [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
            [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin [$iterm getBBox]
            if {[$pin xMin] - [$box xMin] < $clearance} {
                set x1 [expr {[$box xMin] - $halo - $reach}]
                set x2 [$box xMin]
            } elseif {[$box xMax] - [$pin xMax] < $clearance} {
                set x1 [$box xMax]
                set x2 [expr {[$box xMax] + $halo + $reach}]
            } else {
                continue
            }
            lappend keepouts [list upper $x1 [expr {[$pin yMin] - $pin_clearance}] $x2 [expr {[$pin yMax] + $pin_clearance}]]
        }
    }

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
        dict set stacks $name $stack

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
                lappend candidates [list $name $sx $ry $ex1 $ry1 $ex2 $ry2]
            }
        }
    }

    # keep-outs by 5 um column of x, so that each candidate is held only to those near it
    set bucket [expr {5 * $micron}]
    set columns {}
    foreach keepout $keepouts {
        lassign $keepout - x1 - x2
        for {set column [expr {$x1 / $bucket}]} {$column <= $x2 / $bucket} {incr column} {
            dict lappend columns $column $keepout
        }
    }

    # Each candidate takes the first upper-via offset whose metal keeps clear of every keep-out. The M2 extension,
    # VIA23 and the M3 pad cross no M4 track and are held to the macros alone.
    set refused 0
    foreach candidate $candidates {
        lassign $candidate name sx ry ex1 ry1 ex2 ry2
        set placed 0
        foreach dy {0 48 -48 96 -96 144 -144} {
            set boxes [list rail [list $ex1 $ry1 $ex2 $ry2]]
            set pad {}
            foreach shape [dict get $stacks $name] {
                if {[lindex $shape 0] eq "via"} {
                    lassign $shape - via dx1 dy1 dx2 dy2
                    set shift [expr {[string match VIA23* [$via getName]] ? 0 : $dy}]
                    lappend boxes [expr {[string match VIA23* [$via getName]] ? "rail" : "upper"}] [list [expr {$sx + $dx1}] [expr {$ry + $shift + $dy1}] \
                        [expr {$sx + $dx2}] [expr {$ry + $shift + $dy2}]]
                } else {
                    lassign $shape - type dx1 dy1 dx2 dy2
                    set pad [list [expr {$sx + $dx1}] [expr {$ry + min(0, $dy) + $dy1}] \
                        [expr {$sx + $dx2}] [expr {$ry + max(0, $dy) + $dy2}] $type]
                    lappend boxes rail [lrange $pad 0 3]
                }
            }
            set clear 1
            foreach {kind box} $boxes {
                lassign $box x1 y1 x2 y2
                set near {}
                for {set column [expr {$sx / $bucket - 1}]} {$column <= $sx / $bucket + 1} {incr column} {
                    if {[dict exists $columns $column]} {
                        lappend near {*}[dict get $columns $column]
                    }
                }
                foreach keepout $near {
                    lassign $keepout scope kx1 ky1 kx2 ky2
                    if {$scope eq "upper" && $kind eq "rail"} continue
                    if {$x2 <= $kx1 || $x1 >= $kx2 || $y2 <= $ky1 || $y1 >= $ky2} continue
                    set clear 0
                    break
                }
                if {!$clear} break
            }
            if {!$clear} continue

            set swire [odb::dbSWire_create [$block findNet $name] ROUTED]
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
            incr added
            set placed 1
            break
        }
        if {!$placed} {
            incr refused
        }
    }
    utl::info FLW 959 "$added rail via stacks added under the halo straps; $refused rails keep none, for the keep-outs at [llength $keepouts] macro edges and pins"
    return $shapes
}


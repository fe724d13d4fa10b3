# Supply stacks over the SRAMs. flow/mxu/pdn.tcl joins every M5 strap to each of four M8 straps per 10.8 um; each
# M5 to M8 stack leaves an M6 pad 0.44 um tall. In top-r7 the route stage's last 70 markers all lay over the weight
# bank and along its pin edge, where the weight-word broadcast crosses on M6 (M6 spacing to those pads). The tiles
# need all four straps (their supply pins are fed at their middle height); an SRAM draws little. Over each SRAM and
# 1.5 um beyond its edges, the stacks to the second VDD strap (0.72 um above the centre strap) and to the
# half-pitch VSS strap are removed, which leaves the density that top-r5 routed clean with. The M8 straps stay.
# Sourced as the floorplan's POST_PDN_TCL (after pdngen), and by the ECO stage on databases routed before.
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

if {[info exists ::env(PDN_TCL)] && ![info exists ::thin_supply_stacks_only]} {
    thin_supply_stacks [ord::get_db_block]
}

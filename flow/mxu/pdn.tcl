source flow/mxu/geometry.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9

# rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid top -layers {M1 M2}

# M5 straps over the rows and over the SRAMs, whose supply pins run on M4
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid top -layers {M2 M5}

# M8 and M9 mesh
# Each M5 to M8 stack has M6 and M7 pads as tall as the M8 strap is wide. The M8 straps are therefore kept narrow
# (0.48 um, below the width at which the spacing rule grows), so that the stacks on the tiles' M5 straps take few of
# the M6 tracks that the partial sums use over them.
# The supply analysis feeds a tile's current into each of its M5 supply pins at the pin's centre, the tile's middle
# height. In top-r5 the nearest M8 straps were 4.2 um and 6.6 um from there, and the M5 pin between gave most of the
# tiles' drop (VSS 5.81%, VDD 3.69% against 2%). Per 10.8 um there are now four straps: a VSS strap centred on the
# tiles' middle height with a VDD strap 0.72 um above and below it, and a second VSS strap half a pitch away. In a
# trial of the supply analysis on top-r5's database with this grid the worst drops were VDD 1.93% and VSS 1.96%.
set m8_pitch 10.8
set m8_centre [expr {fmod($tile_height / 2, $m8_pitch)}]
add_pdn_stripe -grid top -layer M8 -nets VSS -width 0.48 -pitch $m8_pitch -offset $m8_centre
add_pdn_stripe -grid top -layer M8 -nets VDD -width 0.48 -pitch $m8_pitch -offset [expr {$m8_centre - 0.72}]
add_pdn_stripe -grid top -layer M8 -nets VDD -width 0.48 -pitch $m8_pitch -offset [expr {$m8_centre + 0.72}]
add_pdn_stripe -grid top -layer M8 -nets VSS -width 0.48 -pitch $m8_pitch -offset [expr {fmod($m8_centre + $m8_pitch / 2, $m8_pitch)}]
# M9 carries the pads' current across the die. VDD straps lie 2 um east of every pad centre and VSS straps 2 um
# west, so each pad covers two of its own. At 3.0 um they keep the 1.0 um spacing that the rule asks of wide wires.
set power_offset [expr {fmod($bump_first + 2.0, 8.0)}]
set ground_offset [expr {fmod($bump_first + 6.0, 8.0)}]
if {$power_offset < $ground_offset} {
    add_pdn_stripe -grid top -layer M9 -width 3.0 -spacing 1.0 -pitch 8.0 -offset $power_offset -starts_with POWER
} else {
    add_pdn_stripe -grid top -layer M9 -width 3.0 -spacing 1.0 -pitch 8.0 -offset $ground_offset -starts_with GROUND
}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles, fed from M8 at their M5 straps
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells mxu_tile -orient {R0 MY}
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch {0.078 0.078}

# SRAMs, joined from the M5 straps above them
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x128 -orient {R0 MY}
add_pdn_connect -grid banks -layers {M4 M5}

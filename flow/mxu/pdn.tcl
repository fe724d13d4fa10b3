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
# Each M5 to M8 stack has M6 and M7 pads as tall as the M8 strap is wide. The M8 straps are therefore kept narrow,
# so that the stacks on the tiles' M5 straps take only seven of the M6 tracks that the partial sums use over them.
add_pdn_stripe -grid top -layer M8 -width 0.48 -spacing 4.92 -pitch 10.8 -offset 2.0
# VDD straps lie 2 um east of every pad centre and VSS straps 2 um west, so each pad covers two of its own.
set power_offset [expr {fmod($bump_first + 2.0, 8.0)}]
set ground_offset [expr {fmod($bump_first + 6.0, 8.0)}]
if {$power_offset < $ground_offset} {
    add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset $power_offset -starts_with POWER
} else {
    add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset $ground_offset -starts_with GROUND
}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles, fed from M8 at their M5 straps
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells mxu_tile -orient {R0 MY}
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch {0.078 0.078}

# SRAMs, joined from the M5 straps above them
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x128 -orient {R0 MY}
add_pdn_connect -grid banks -layers {M4 M5}

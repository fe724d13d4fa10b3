add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M5

# rails
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid tile -layers {M1 M2}

# M5 straps, which are also the tile's supply pins
# VDD and VSS alternate every 5.4 um. The pitch is wide to leave M5 to the signals and to leave room on M6 and M7
# for the top's via stacks between its partial-sum wires.
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 5.28 -pitch 10.8 -offset 2.7
add_pdn_connect -grid tile -layers {M2 M5}

source $::env(PLATFORM_DIR)/setRC.tcl

# The clock is routed on M4 to M7. The platform estimates clock wires at 51 ohm/um, about M2's, where M5 has 19.
set_wire_rc -clock -layer M5

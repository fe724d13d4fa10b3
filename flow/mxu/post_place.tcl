# The width register in the center takes the OR of the farthest fill slices, about 350 um away, and the placer's
# own buffering leaves that path some 50 ps short. Setup is repaired once here, ahead of the clock tree, so that
# the trial placement is judged on a buffered wire.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement

# the port, scan and repair buffers added since the power grid join the supply nets
global_connect

# global routing settings, read with the floorplan and kept in the database
# Over the tiles only M6 runs east and west, and the partial sums of the outer tiles take most of its tracks, so
# M6 keeps its whole capacity. The layers below keep the platform's reserve for pin access.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

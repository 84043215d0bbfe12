# swe_mapper global routing layers and adjustments

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Clock trunk and the tree's upper levels on the two top layers
set_routing_layers -clock Metal4-$::env(MAX_ROUTING_LAYER)

# Keep Metal2 and Metal3 free for pin access; the long wires go on Metal4 and Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

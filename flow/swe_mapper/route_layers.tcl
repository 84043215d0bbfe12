# swe_mapper global routing adjustments

# Offer every track to global routing
# A cut by region also lowered the horizontal capacity of the gcells on its edge, through which
# every channel's wires enter the column gaps (run 27), and a cut of 0.1 on Metal2 or Metal4
# overflowed the gaps' upright wires. The placement keeps its own cuts, which spread the cells.
set_global_routing_layer_adjustment Metal2 0.0
set_global_routing_layer_adjustment Metal3 0.0
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0

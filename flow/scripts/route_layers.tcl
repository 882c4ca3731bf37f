# GLOBAL ROUTE ADJUSTMENTS
# Set here and not in the floorplan, because the placer reads them too and would inflate cells.
# Metal2 takes the cells' pin escapes, so the router leaves more of it free.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

# GLOBAL ROUTE ADJUSTMENTS
# Set here and not in the floorplan, because the placer reads them too and would inflate cells.
# ROUTE_ADJUSTMENTS pairs layers (or ranges) with the share of their tracks held back. Metal2 takes
# the cells' pin escapes, so the router leaves most of it free.
foreach {layers share} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $share
}

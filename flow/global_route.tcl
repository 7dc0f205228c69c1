# ============================================================================
# global_route.tcl  Routing capacity by layer
# ============================================================================

# Crowding Metal2 slows detailed routing most, so Metal2 and Metal3 keep more
# room than the upper layers. The placer ran with a flat 0.3.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

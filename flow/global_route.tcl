# ============================================================================
# global_route.tcl  Routing capacity by layer
# ============================================================================

# Metal2 to Metal4 are blocked over the SRAMs and Metal5 runs horizontally,
# so every vertical route between the tiers passes the spine on Metal2 and
# Metal4. Those keep most of their capacity. Metal3 keeps a little more room
# for pin access than the upper layers.
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# Repair at this stage may not remove buffers. In run route-08 a removed
# buffer stayed in the router's pin access cache, and the incremental route
# after hold repair stopped with DRT-9419 (instance not found).
set ::env(SKIP_BUFFER_REMOVAL) 1

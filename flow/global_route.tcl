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

# Only setup is repaired at this stage. In runs route-08 and route-09 the
# incremental route after hold repair stopped with DRT-9419 on a resized
# gate that the router's pin access no longer knew, with and without buffer
# removal, and without any repair the long routes left 3 ns transitions
# (run route-10). Hold stays as the clock tree stage repaired it.
if {[info commands ::orfs_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::orfs_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::orfs_repair_timing_helper -setup {*}$args
  }
}

# ============================================================================
# global_route.tcl  Routing capacity by layer
# ============================================================================

# Metal2 to Metal4 are blocked over the SRAMs and Metal5 runs horizontally,
# so every vertical route between the tiers passes the spine on Metal2 and
# Metal4. Those keep most of their capacity. Run 19 overflowed by 31 edges
# on Metal3 and Metal5 over the window and consistency logic with 0.3 and
# 0.1 there; with 0.2 and 0.05 the same database routed without overflow.
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05

# The tree builder gives its clock nets a double-spacing rule. In the dense
# window cluster, run route-11 kept four Metal2 spacing and short markers
# beside such nets from its 25th to its 45th detailed-routing iteration and
# did not end. The clock nets are routed at the default rule instead.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "Non-default rule taken off $ndr_nets clock nets"

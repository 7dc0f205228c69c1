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

# Only setup is repaired at this stage. In runs route-08 and route-09 the
# incremental route after hold repair stopped with DRT-9419 on a resized
# gate that the router's pin access no longer knew, with and without buffer
# removal, and without any repair the long routes left 3 ns transitions
# (run route-10). Hold stays as the clock tree stage repaired it.
source $::env(HOWLITE_FLOW)/rebuffer_chains.tcl
if {[info commands ::orfs_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::orfs_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::orfs_repair_timing_helper -setup {*}$args
    if {[remove_rebuffer_chains]} {
      estimate_parasitics -global_routing
      repair_timing -setup -skip_buffering -repair_tns 100 -match_cell_footprint
    }
  }
}

# Slew and load repair with test_mode free, since repair_design skips a net
# held constant; timing repair keeps it held, as in the functional mode.
if {[info commands ::orfs_repair_design_helper] eq ""} {
  rename ::repair_design_helper ::orfs_repair_design_helper
  proc ::repair_design_helper {args} {
    unset_case_analysis [get_ports test_mode]
    ::orfs_repair_design_helper {*}$args
    set_case_analysis 0 [get_ports test_mode]
  }
}

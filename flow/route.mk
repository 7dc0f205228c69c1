# ============================================================================
# route.mk  Global and detailed routing settings
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL  = $(HOWLITE_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(HOWLITE_FLOW)/global_route_repair.tcl

# Repair at this stage runs in the POST hook, followed by a global routing
# of every net, in place of the platform's incremental routes.
export SKIP_INCREMENTAL_REPAIR = 1

# No antenna repair after global routing. The platform's, ahead of the
# hook, left the estimator inconsistent for the repair (EST-0104 in run
# 20); the ECO round repairs antennas after its own global routing.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export PRE_DETAIL_ROUTE_TCL = $(HOWLITE_FLOW)/detail_route.tcl

export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Detailed routing stops after 30 iterations; markers left then are rerouted
# by the ECO stage and counted by sign-off's DRC.
export DETAILED_ROUTE_END_ITERATION = 30

# Antenna repair after detailed routing needs room for its diodes, which the
# fillers placed ahead of the router take (DPL-0036 in run route-12). It is
# made in the ECO stage instead, with the fillers removed.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

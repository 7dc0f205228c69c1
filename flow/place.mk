# ============================================================================
# place.mk  Placement settings
# ============================================================================

export PLACE_DENSITY          = 0.60
# Timing-driven placement resizes and removes buffers between iterations,
# which does not mix with the scan swap.
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
# The window clusters are read by the global placer of the same session, so
# they are declared in the hook ahead of it.
export PRE_GLOBAL_PLACE_TCL   = $(HOWLITE_FLOW)/window_clusters.tcl
export POST_GLOBAL_PLACE_TCL  = $(HOWLITE_FLOW)/global_place.tcl
export POST_DETAIL_PLACE_TCL  = $(HOWLITE_FLOW)/place.tcl
export TNS_END_PERCENT        = 100

# ============================================================================
# place.mk  Placement settings
# ============================================================================

export PLACE_DENSITY          = 0.60
# Timing-driven placement resizes and removes buffers between iterations,
# which does not mix with the scan swap.
export GPL_TIMING_DRIVEN      = 0
# Routability-driven placement inflates cells where its estimate shows
# congestion and raises the target density to make room for them. In a
# rebuild on a new host (run place-14a) it raised the target from 0.73 to
# 1.06 and inflated the cells by 34%, packing bins full: the clock tree's
# legalization then moved cells up to 415 um (HPWL 3.91 m to 4.53 m), hold
# buffers found no room (DPL-0036) and global routing overflowed (5,640).
# Without it (run place-14e) the cells spread at the minimum feasible
# density of 0.73: HPWL 3.51 m placed and 3.83 m after the tree, cells
# moved at most 55 um, and the placement slack is met.
export GPL_ROUTABILITY_DRIVEN = 0
# The window clusters are read by the global placer of the same session, so
# they are declared in the hook ahead of it.
export PRE_GLOBAL_PLACE_TCL   = $(HOWLITE_FLOW)/window_clusters.tcl
export POST_GLOBAL_PLACE_TCL  = $(HOWLITE_FLOW)/global_place.tcl
export POST_DETAIL_PLACE_TCL  = $(HOWLITE_FLOW)/place.tcl
export TNS_END_PERCENT        = 100

# Wire estimates fitted to sign-off's extraction, for every later stage too.
# The detailed placement step sources the platform's values after its PRE
# hook, so place.tcl reads these again.
export LAYER_PARASITICS_FILE  = $(HOWLITE_FLOW)/set_rc.tcl

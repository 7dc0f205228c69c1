# ============================================================================
# detail_route.tcl  Filler cells ahead of detailed routing
# ============================================================================

# Fillers placed before detailed routing are routed around and stay clean
set_propagated_clock [all_clocks]
filler_placement $::env(FILL_CELLS)
check_placement

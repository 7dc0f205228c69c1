# ============================================================================
# route.mk  Global and detailed routing settings
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL = $(HOWLITE_FLOW)/global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(HOWLITE_FLOW)/detail_route.tcl

export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

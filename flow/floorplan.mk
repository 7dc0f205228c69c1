# ============================================================================
# floorplan.mk  Floorplan, macro, pin and power grid settings
# ============================================================================

export START_UTILIZATION = 53
export DIE_ASPECT_RATIO  = 1.6
export CORE_MARGIN       = 10
export MACRO_PLACE_HALO  = 10 10

export PRE_FLOORPLAN_TCL    = $(HOWLITE_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(HOWLITE_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL  = $(HOWLITE_FLOW)/macro_placement.tcl
export POST_MACRO_PLACE_TCL = $(HOWLITE_FLOW)/pin_order.tcl
export TAPCELL_TCL          = $(HOWLITE_FLOW)/keepout.tcl
export PDN_TCL              = $(HOWLITE_FLOW)/pdn.tcl

export MAKE_TRACKS   = $(HOWLITE_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(HOWLITE_FLOW)/fastroute.tcl

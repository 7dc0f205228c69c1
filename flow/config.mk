# ============================================================================
# config.mk  ORFS settings for the howlite block
# ============================================================================

export DESIGN_NAME     = howlite
export DESIGN_NICKNAME = howlite
export PLATFORM        = ihp-sg13g2

HOWLITE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
HOWLITE_FLOW := $(HOWLITE_ROOT)/flow

SRAM_CELL := RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_REF  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export NUM_CORES = 8

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

STDCELL_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(STDCELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_REF)/lib/$(SRAM_CELL)_slow_1p08V_125C.lib
# The SRAM has no -40 C view, so the fast corner takes its -55 C view.
export FAST_LIB_FILES = $(STDCELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_REF)/lib/$(SRAM_CELL)_fast_1p32V_m55C.lib
export LIB_FILES      = $(SLOW_LIB_FILES)

export ADDITIONAL_LEFS = $(SRAM_REF)/lef/$(SRAM_CELL).lef
export ADDITIONAL_LIBS = $(SRAM_REF)/lib/$(SRAM_CELL)_slow_1p08V_125C.lib
export ADDITIONAL_GDS  = $(SRAM_REF)/gds/$(SRAM_CELL).gds

# sg13g2_slgcp_1 is instantiated by howlite_clock_gate, so it leaves the
# platform's list. The platform appends to the list, hence the override.
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export VERILOG_FILES          ?= $(sort $(wildcard $(HOWLITE_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND      = slang
export SDC_FILE                = $(HOWLITE_ROOT)/constraints/func.sdc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export ABC_AREA                = 1
export SYNTH_ARGS              = -noabc
export REMOVE_ABC_BUFFERS      = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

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

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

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

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------

export CTS_CLUSTER_SIZE   = 8
export CTS_BUF_DISTANCE   = 100
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal5
export HOLD_SLACK_MARGIN  = 0.03
export FILL_CELLS         = sg13g2_fill_1 sg13g2_fill_2

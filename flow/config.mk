# ============================================================================
# config.mk  ORFS settings for the howlite block
# ============================================================================

export DESIGN_NAME     = howlite
export DESIGN_NICKNAME = howlite
export PLATFORM        = ihp-sg13g2

HOWLITE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export HOWLITE_FLOW := $(HOWLITE_ROOT)/flow

SRAM_CELL := RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_REF  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export NUM_CORES = 8

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# Timing views as sign-off reads them. Its standard cells are the
# platform's copies of the kit's Liberty (revision 0.1.3); the kit's own
# files (0.1.4) put the worst routed paths 0.16 ns apart from sign-off. The
# platform's SRAM views give A_DOUT a load limit of 6.4e-14 pF, so the SRAM
# views are the kit's, which equal sign-off's corrected copies.
TIMING_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(TIMING_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_REF)/lib/$(SRAM_CELL)_slow_1p08V_125C.lib
# The SRAM has no -40 C view, so the fast corner takes its -55 C view.
export FAST_LIB_FILES = $(TIMING_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_REF)/lib/$(SRAM_CELL)_fast_1p32V_m55C.lib
export LIB_FILES      = $(SLOW_LIB_FILES)

export ADDITIONAL_LEFS = $(SRAM_REF)/lef/$(SRAM_CELL).lef
export ADDITIONAL_LIBS = $(SRAM_REF)/lib/$(SRAM_CELL)_slow_1p08V_125C.lib
export ADDITIONAL_GDS  = $(SRAM_REF)/gds/$(SRAM_CELL).gds

# sg13g2_slgcp_1 is instantiated by howlite_clock_gate, so it leaves the
# platform's list. The platform appends to the list, hence the override.
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Each stage's settings sit in a file of their own, so that a change reruns
# that stage and the ones after it only.
include $(HOWLITE_FLOW)/synth.mk
include $(HOWLITE_FLOW)/floorplan.mk
include $(HOWLITE_FLOW)/place.mk
include $(HOWLITE_FLOW)/cts.mk
include $(HOWLITE_FLOW)/route.mk

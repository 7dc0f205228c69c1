# ============================================================================
# synth.mk  Synthesis settings
# ============================================================================

export VERILOG_FILES          ?= $(sort $(wildcard $(HOWLITE_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND      = slang
export SDC_FILE                = $(HOWLITE_ROOT)/constraints/func.sdc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export ABC_AREA                = 1
export SYNTH_ARGS              = -noabc
export REMOVE_ABC_BUFFERS      = 1

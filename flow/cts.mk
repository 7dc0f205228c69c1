# ============================================================================
# cts.mk  Clock tree settings
# ============================================================================

# IHP's fanout limit of 8 binds the clock nets too
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200

# Timing is repaired in the hook, after the SDC is read again with the tree
# built, so that the port budgets follow the clock arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export HOWLITE_FUNC_SDC       = $(HOWLITE_ROOT)/constraints/func.sdc
export PRE_CTS_TCL            = $(HOWLITE_FLOW)/cts_prepare.tcl
export POST_CTS_TCL           = $(HOWLITE_FLOW)/cts.tcl

export HOLD_SLACK_MARGIN = 0.05

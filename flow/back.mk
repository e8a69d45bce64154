# ============================================================================
# back.mk          clock tree and timing repair
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# One hook file serves both sides of clock_tree_synthesis
export PRE_CTS_TCL  = $(QDEC_FLOW)/cts.tcl
export POST_CTS_TCL = $(QDEC_FLOW)/cts.tcl

# The flow drops SDC_FILE after synthesis. The hook reads the constraints again
# once the tree is built, so that port budgets follow the clock arrival.
export QDEC_SDC = $(SDC_FILE)

export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1

# ----------------------------------------------------------------------------
# Timing repair after the tree and at global route
# ----------------------------------------------------------------------------

# Hold is repaired 15 ps past the SDC's uncertainty (times in ps), to cover
# the step from global-route estimates to extracted parasitics
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 15

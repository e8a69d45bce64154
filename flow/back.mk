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
# Timing repair after the tree
# ----------------------------------------------------------------------------

# After the tree, hold is repaired only where the placement estimate shows a
# violation (times in ps). The margin that covers the step to extracted
# parasitics is added at global route (route.mk), where the estimate follows
# the routed layers, so buffers are not spent on the coarser estimate.
export SETUP_SLACK_MARGIN   = 0
export QDEC_CTS_HOLD_MARGIN = 0

# ============================================================================
# route.mk          global and detailed routing, finishing
# ============================================================================

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(QDEC_FLOW)/grt_layers.tcl

# Hold is repaired 15 ps past the SDC's uncertainty (times in ps), to cover
# the step from global-route estimates to extracted parasitics
export HOLD_SLACK_MARGIN = 15
export POST_GLOBAL_ROUTE_TCL = $(QDEC_FLOW)/route.tcl

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# A run that has not converged by then ends with its violations reported
export DETAILED_ROUTE_END_ITERATION = 30

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

export QDEC_PORT_BUFFER = BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------

export POST_FINAL_REPORT_TCL = $(QDEC_FLOW)/final.tcl

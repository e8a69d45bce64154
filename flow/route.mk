# ============================================================================
# route.mk          global and detailed routing, finishing
# ============================================================================

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(QDEC_FLOW)/grt_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(QDEC_FLOW)/route.tcl

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# A run that has not converged by then ends with its violations reported
export DETAILED_ROUTE_END_ITERATION = 30

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------

export POST_FINAL_REPORT_TCL = $(QDEC_FLOW)/final.tcl

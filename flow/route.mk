# ============================================================================
# route.mk          global and detailed routing, finishing
# ============================================================================

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(QDEC_FLOW)/grt_layers.tcl

# Hold is repaired 10 ps past the SDC's uncertainty (times in ps). On the
# routed database of run 17, with the layer RC of layer_rc.tcl, the hold
# slack of the repaired endpoints at FF fell from the global-route estimate to
# extraction by 8.3 ps or less at the 99th percentile (make hold-step). The
# ECO stage repairs extracted hold to 2 ps, so 8.3 + 2 rounded up leaves it
# about 1% of the endpoints.
export HOLD_SLACK_MARGIN = 10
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

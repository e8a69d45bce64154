# ============================================================================
# func.sdc          functional mode for sign-off
# ============================================================================

set ::qdec_mode func

# Mode inputs
# Test mode and scan enable are tied low in operation, so only functional paths are timed
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

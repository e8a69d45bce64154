# ============================================================================
# shift.sdc          scan shift mode for sign-off
# ============================================================================

set ::qdec_mode shift

# Mode inputs
# The tester holds test mode and scan enable high while the chains shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

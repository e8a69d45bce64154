# ============================================================================
# route.tcl          timing after global route
# ============================================================================

# ----------------------------------------------------------------------------
# Slack and clocks at each corner
# ----------------------------------------------------------------------------

# The flow's own report gives the worst over both corners
set report [open $::env(REPORTS_DIR)/5_global_route_timing.txt w]

foreach {corner kind} {slow max slow min fast max fast min} {
  puts $report [format "%-4s %-3s worst slack %8.1f ps  total negative slack %10.1f ps" $corner $kind \
    [sta::worst_slack -corner $corner -$kind] [sta::total_negative_slack -corner $corner -$kind]]
}

set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
puts $report "hold buffers $hold_buffers"

foreach corner {slow fast} {
  with_output_to_variable text [list report_clock_latency -scenes $corner]
  puts $report $text
  with_output_to_variable text [list report_clock_skew -setup -scenes $corner]
  puts $report $text
  with_output_to_variable text [list report_clock_skew -hold -scenes $corner]
  puts $report $text
}
close $report

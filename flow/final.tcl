# ============================================================================
# final.tcl          extracted timing at each corner
# ============================================================================

# The flow reads the extracted parasitics once for all corners. They are read
# again for each corner, as sign-off reads them.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report [open $::env(REPORTS_DIR)/6_final_timing.txt w]

foreach {corner kind} {slow max slow min fast max fast min} {
  puts $report [format "%-4s %-3s worst slack %8.1f ps  total negative slack %10.1f ps" $corner $kind \
    [sta::worst_slack -corner $corner -$kind] [sta::total_negative_slack -corner $corner -$kind]]
}

foreach corner {slow fast} {
  with_output_to_variable text [list report_clock_latency -scenes $corner]
  puts $report $text
  with_output_to_variable text [list report_clock_skew -setup -scenes $corner]
  puts $report $text
  with_output_to_variable text [list report_clock_skew -hold -scenes $corner]
  puts $report $text
}

with_output_to_variable text {report_checks -path_delay max -corner slow -group_path_count 3 -format end}
puts $report $text
with_output_to_variable text {report_checks -path_delay min -corner fast -group_path_count 3 -format end}
puts $report $text
close $report

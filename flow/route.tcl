# ============================================================================
# route.tcl          top cut via and timing after global route
# ============================================================================

# ----------------------------------------------------------------------------
# Via above the top routing layer
# ----------------------------------------------------------------------------

# The seven-layer stack keeps the cut V9 and the layer Pad above M7 but no via
# across them, and the track assignment of detailed_route then crashes on the
# M7 straps (signal 11 in FlexTAWorker::initFixedObjs). A via no wider than an
# M7 wire is declared for that cut. Nothing routes above MAX_ROUTING_LAYER.
set tech  [[ord::get_db] getTech]
set top   [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set cut   [$top getUpperLayer]
set above [expr {$cut eq "NULL" ? "NULL" : [$cut getUpperLayer]}]
if {$above ne "NULL"} {
  set covered 0
  foreach via [$tech getVias] {
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $cut} {
        set covered 1
      }
    }
  }
  if {!$covered} {
    set half_width [expr {[$top getWidth] / 2}]
    set half_cut   [expr {[$cut getWidth] / 2}]
    set via [odb::dbTechVia_create $tech "VIA_[$top getName]_[$above getName]"]
    odb::dbBox_create $via $top   -$half_width -$half_cut $half_width $half_cut
    odb::dbBox_create $via $cut   -$half_cut -$half_cut $half_cut $half_cut
    odb::dbBox_create $via $above -$half_cut -$half_cut $half_cut $half_cut
    $via setDefault
    puts "route: via [$via getName] declared for [$cut getName]"
  }
}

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

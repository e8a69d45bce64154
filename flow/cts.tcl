# ============================================================================
# cts.tcl          macro clocks around the tree, post-tree repair
# ============================================================================

# The flow sources this file twice, before and after clock_tree_synthesis.
# The first pass leaves ::macro_clock_pins behind, which marks the second.

set block [ord::get_db_block]

if {![info exists ::macro_clock_pins]} {

  # --------------------------------------------------------------------------
  # Before the tree
  # --------------------------------------------------------------------------

  # The platform estimates clock wires at 51 ohm/um, against 12 to 20 ohm/um
  # on M4 to M7 where the tree is routed
  set_wire_rc -clock -layer M5

  # The tree builder gives macros a tree of their own and clocks them well
  # ahead of the registers. Their clock pins are taken off here and hung on
  # the register tree once it is built.
  set ::macro_clock_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" || $net eq "NULL"} {
        continue
      }
      lappend ::macro_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
  puts "cts: [llength $::macro_clock_pins] macro clock pins taken off the tree"

} else {

  # --------------------------------------------------------------------------
  # Macro clock buffers on the register tree
  # --------------------------------------------------------------------------

  # A macro clock pin (25 fF) loads a leaf like 50 registers, so each macro
  # gets a buffer of its own, placed beside the nearest leaf driver. The
  # buffer is fed one level above that driver, since it carries more load and
  # wire than a leaf does. Leaves lie below the macro's old clock net through
  # tree buffers only, never behind a clock gate, and clock registers.
  set pins_of [dict create]
  foreach entry $::macro_clock_pins {
    lassign $entry iterm root_name
    dict lappend pins_of [list [$iterm getInst] $root_name] $iterm
  }

  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  set report_lines {}
  set index 0
  dict for {key pins} $pins_of {
    lassign $key macro root_name
    if {![info exists leaves($root_name)]} {
      set leaves($root_name) {}
      set pending [list [$block findNet $root_name]]
      while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set driver ""
        set clocks_register 0
        foreach load [$net getITerms] {
          set inst [$load getInst]
          set name [[$inst getMaster] getName]
          if {[$load isOutputSignal]} {
            set driver $inst
          } elseif {[string match BUF* $name]} {
            # Dummy loads of the tree drive nothing
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
              lappend pending $output
            }
          } elseif {[regexp {^(SDF|DFF)} $name]} {
            set clocks_register 1
          }
        }
        if {$clocks_register && $driver ne ""} {
          lappend leaves($root_name) $driver
        }
      }
      if {![llength $leaves($root_name)]} {
        utl::error FLW 940 "no register leaf found below clock net $root_name"
      }
    }

    set pin_x 0
    set pin_y 0
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found x y
      set pin_x [expr {$pin_x + $x / [llength $pins]}]
      set pin_y [expr {$pin_y + $y / [llength $pins]}]
    }
    set best ""
    foreach driver $leaves($root_name) {
      set box [$driver getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }

    # Overlaps are legalized after timing repair
    incr index
    set buffer [odb::dbInst_create $block $master clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    set feed [[$best findITerm A] getNet]
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set feed [[[$iterm getInst] findITerm A] getNet]
      }
    }
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
      $iterm connect $net
    }
    set box [$best getBBox]
    $buffer setLocation [$box xMax] [$box yMin]
    $buffer setPlacementStatus PLACED
    lappend report_lines [format "%-44s clkbuf_macro_%-3d beside %-34s %6.1f um from the macro" \
      [$macro getName] $index [$best getName] [ord::dbu_to_microns $best_distance]]
  }
  global_connect
  foreach line $report_lines {
    puts "cts: $line"
  }

  # --------------------------------------------------------------------------
  # Constraints against the built tree
  # --------------------------------------------------------------------------

  # Port budgets count from the registers' mean clock arrival, which exists
  # only now, so the constraints are read again with propagated clocks
  estimate_parasitics -placement
  set ::clock_tree_built 1
  source $::env(QDEC_SDC)

  # --------------------------------------------------------------------------
  # Scan chain order
  # --------------------------------------------------------------------------

  # Chains are ordered again within short windows against the clock arrivals,
  # before hold repair buffers the shift paths
  source $::env(QDEC_FLOW)/scan_reorder.tcl

  # --------------------------------------------------------------------------
  # Setup and hold repair, legalization
  # --------------------------------------------------------------------------

  set cells_before [llength [$block getInsts]]
  set ::env(HOLD_SLACK_MARGIN) $::env(QDEC_CTS_HOLD_MARGIN)
  repair_timing_helper
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  set cells_added [expr {[llength [$block getInsts]] - $cells_before}]

  # --------------------------------------------------------------------------
  # Clock and slack report
  # --------------------------------------------------------------------------

  set report [open $::env(REPORTS_DIR)/4_clock_tree.txt w]
  foreach line $report_lines {
    puts $report "macro clock $line"
  }
  puts $report "cells added by repair $cells_added"

  # Register arrivals and the macro pins against their mean, in ps
  foreach clock {core_clk link_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    foreach corner {slow fast} {
      set times {}
      dict for {pin corners} $pins {
        lappend times [dict get $corners $corner]
      }
      set mean [dict get $means $corner]
      puts $report [format "%-8s %-4s registers %5d  mean arrival %6.1f  earliest %6.1f  latest %6.1f" \
        $clock $corner [llength $times] [expr {$mean * 1e12}] \
        [expr {[tcl::mathfunc::min {*}$times] * 1e12}] [expr {[tcl::mathfunc::max {*}$times] * 1e12}]]
      foreach entry $::macro_clock_pins {
        set iterm [lindex $entry 0]
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise 1]
        if {[dict exists $arrivals $clock $corner]} {
          puts $report [format "%-8s %-4s macro pin %-52s %+6.1f from the mean" $clock $corner $name \
            [expr {([dict get $arrivals $clock $corner] - $mean) * 1e12}]]
        }
      }
    }
  }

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
  close $report
}

# ============================================================================
# report_place.tcl          placed timing, legality and supply checks
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block  [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/3_place_checks.txt w]
set faults 0

proc note {text} {
  global report
  puts "place_checks: $text"
  puts $report $text
}

proc fault {text} {
  global faults
  note "FAIL $text"
  incr faults
}

# ----------------------------------------------------------------------------
# Timing, setup at the slow corner and hold at both
# ----------------------------------------------------------------------------

foreach {corner kind} {slow max slow min fast min} {
  set slack [sta::worst_slack -corner $corner -$kind]
  set total [sta::total_negative_slack -corner $corner -$kind]
  note [format "%-5s %-4s worst slack %8.1f ps  total negative slack %10.1f ps" $corner $kind $slack $total]
}

foreach group {core_clk link_clk} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -path_group $group -corner slow]
  foreach path $paths {
    note [format "slow max %-8s worst slack %8s ps at %s" $group \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}

report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -format end -group_path_count 5

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

with_output_to_variable unconstrained {check_setup -unconstrained_endpoints -verbose}
set lines [lsearch -all -inline -not -exact [split [string trim $unconstrained] "\n"] ""]
if {[llength $lines] > 0} {
  foreach line [lrange $lines 0 20] {
    note $line
  }
  fault "[llength $lines] lines of unconstrained endpoints"
} else {
  note "PASS no unconstrained endpoint"
}

# ----------------------------------------------------------------------------
# Macros: placed, inside the core, apart from each other, unrotated
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fault "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fault "macro $name is rotated ([$inst getOrient])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} {
      continue
    }
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
        [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      fault "macros $name and [$other getName] overlap"
    }
  }
}
note "[llength $macros] macros checked"

# ----------------------------------------------------------------------------
# Supplies: every supply pin on VDD or VSS, and both nets carry the grid
# ----------------------------------------------------------------------------

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      incr unconnected
      if {$unconnected <= 10} {
        note "supply pin [$inst getName]/[[$iterm getMTerm] getName] not on $expected"
      }
    }
  }
}
if {$unconnected > 0} {
  fault "$unconnected supply pins unconnected"
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
    fault "supply net $name has no grid"
  }
}

# ----------------------------------------------------------------------------
# Size, threshold voltage mix and utilization
# ----------------------------------------------------------------------------

set counts [dict create logic 0 buffer 0 tie 0 physical 0 slvt 0 flop 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * \
    [ord::dbu_to_microns [$master getHeight]]}]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict incr counts physical
    continue
  }
  if {[regexp {^BUF} $name]} {
    dict incr counts buffer
  } elseif {[regexp {^TIE} $name]} {
    dict incr counts tie
  } else {
    dict incr counts logic
  }
  if {[regexp {^SDF} $name]} {
    dict incr counts flop
  }
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
}
set functional [expr {[dict get $counts logic] + [dict get $counts buffer] + [dict get $counts tie]}]
note [format "cells %d: logic %d, buffers %d, ties %d, scan flops %d, taps and fill %d" \
  $functional [dict get $counts logic] [dict get $counts buffer] [dict get $counts tie] \
  [dict get $counts flop] [dict get $counts physical]]
note [format "SLVT share %.1f %% of %d cells" [expr {100.0 * [dict get $counts slvt] / $functional}] $functional]

set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * \
    [ord::dbu_to_microns [$master getHeight]]}]
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
note [format "utilization %.1f %% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

close $report
if {$faults > 0} {
  puts "place_checks: $faults faults"
  exit 1
}

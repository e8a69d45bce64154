# ============================================================================
# function_eco.tcl          netlist edits on the release 1.1 routed block
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage_start [clock seconds]
set start       $::env(QDEC_ECO_START)
set report      [open $::env(REPORTS_DIR)/5_4_function_eco.txt w]

proc report_line {text} {
  puts $::report $text
  flush $::report
  puts "function_eco: $text"
}

proc slack_lines {label} {
  foreach {corner kind} {slow max slow min fast max fast min} {
    report_line [format "%-6s %-4s %-3s worst slack %8.1f ps  total negative slack %10.1f ps" \
      $label $corner $kind [sta::worst_slack -corner $corner -$kind] \
      [sta::total_negative_slack -corner $corner -$kind]]
  }
}

proc read_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Size of each net's wire, to find the nets the router wrote anew
proc wire_marks {block} {
  set marks [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set marks [$net getName] [list [$wire length] [$wire count]]
    }
  }
  return $marks
}

# ----------------------------------------------------------------------------
# Release 1.1 routed block and its parasitics
# ----------------------------------------------------------------------------

# The parasitics are read from the release's SPEF and never extracted before
# routing. An extraction in the routing session rewrote the kept wires, and
# the router then read 3.2 million violations in its first iteration.
read_db  $start/6_final.odb
read_sdc $start/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_parasitics $start/6_final.spef
slack_lines before

# Fillers and decaps are taken out ahead of the snapshot and placed again
# after the route, as in the flow's own fill step
remove_fillers

set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Pins of each net, so that every net the edits touch is found
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set marks_before [wire_marks $block]

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

if {![env_var_exists_and_non_empty QDEC_ECO_EDITS] || ![file exists $::env(QDEC_ECO_EDITS)]} {
  error "function_eco: edits file QDEC_ECO_EDITS is not given or missing"
}
set ::env(QDEC_ECO_EDIT_REPORT) $::env(REPORTS_DIR)/5_4_eco_edits.txt
source $::env(QDEC_ECO_EDITS)

set added   {}
set resized {}
set kept    [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend added $inst
    continue
  }
  dict set kept $name $inst
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
set removed {}
foreach name [dict keys $cells_before] {
  if {![dict exists $kept $name]} {
    lappend removed $name
  }
}

foreach inst $added {
  report_line [format "added    %-48s %s" [$inst getName] [[$inst getMaster] getName]]
}
foreach inst $resized {
  report_line [format "resized  %-48s %s to %s" [$inst getName] \
    [lindex [dict get $cells_before [$inst getName]] 0] [[$inst getMaster] getName]]
}
foreach name $removed {
  report_line [format "removed  %-48s %s" $name [lindex [dict get $cells_before $name] 0]]
}
report_line "cells added [llength $added] resized [llength $resized] removed [llength $removed]"

if {[llength $resized] > 0} {
  error "function_eco: [llength $resized] cells resized in place, whose kept wires may miss the new pins"
}

# ----------------------------------------------------------------------------
# Placement of the new cells alone
# ----------------------------------------------------------------------------

# A new cell without a location starts at the mean of the cells it connects to
set core [$block getCoreArea]
foreach inst $added {
  if {[$inst isPlaced]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour isPlaced]} {
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    error "function_eco: [$inst getName] connects to no placed cell"
  }
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], \
    round([tcl::mathop::+ {*}$xs] / double([llength $xs]))))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], \
    round([tcl::mathop::+ {*}$ys] / double([llength $ys]))))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Every start cell is locked, so legalization moves the new cells alone. The
# padding of the base flow's legalization keeps a free site beside each one.
set locked {}
dict for {name inst} $kept {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

set moved 0
dict for {name inst} $kept {
  if {[$inst getLocation] ne [lindex [dict get $cells_before $name] 1]} {
    incr moved
    report_line "moved    $name"
  }
}
if {$moved > 0} {
  error "function_eco: $moved start cells moved in legalization"
}

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

global_route -end_incremental

# Wires of the nets whose pins changed are removed. Every other wire is kept.
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    lappend changed $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
report_line "nets with changed pins [llength $changed]"

# The router reads a kept wire without the TAPER marks of its non-default
# rule, so on the clock nets the vias at the pins are held to the rule's
# double spacing (36 nm on M1 and M2). On the unchanged block that gave 3,608
# spacing markers to the rails and neighbours, which the first iterations
# cannot repair. The rules are lifted from the kept clock wires for the route.
# The router then writes those wires back at default width, so a copy of each
# is held in a wire of no net, which the router neither reads nor clears, and
# put back after. A copy held on a special net was cleared by the router.
suppress_message ODB 62
set lifted {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
    set hold [odb::dbWire_create $block]
    $hold append [$net getWire]
    lappend lifted [list $net $rule $hold]
    $net setNonDefaultRule NULL
  }
}
report_line "non-default rules lifted from [llength $lifted] kept nets"

set route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/5_4_function_eco_drc.rpt -drc_report_iter_step 5]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1

# The router can stop on a kept net whose pin it finds no access point for
# (DRT-1231). That net's wire is removed as well and the route is started
# again, since the router then finds the pin's access afresh.
set route_log $::env(OBJECTS_DIR)/5_4_function_eco_route.log
set ripped {}
set rounds 0
while {1} {
  incr rounds
  set route_start [clock seconds]
  utl::teeFileBegin $route_log
  set failed [catch {detailed_route {*}$route_args} message]
  utl::teeFileEnd
  report_line "route round $rounds [expr {[clock seconds] - $route_start}] s"
  if {!$failed} {
    break
  }
  set text [read [set channel [open $route_log]]]
  close $channel
  set nets {}
  foreach {line pin} [regexp -all -inline {\[ERROR DRT-\d+\] Pin (\S+) does not have access point} $text] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $pin]]
    }
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  if {[llength $nets] == 0 || $rounds >= 5} {
    error "function_eco: detailed_route stopped: $message"
  }
  foreach net $nets {
    report_line "ripped   [$net getName] ($message)"
    lappend ripped [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
# The first three iterations leave every kept wire alone. A route that needed
# more may have moved kept clock wires, which then cannot be put back.
set channel [open $route_log]
set iterations [regexp -all {Start \d+\S* \S+(?: tiles)? iteration} [read $channel]]
close $channel
report_line "route iterations $iterations"
foreach entry $lifted {
  lassign $entry net rule hold
  $net setNonDefaultRule $rule
  if {[lsearch -exact $ripped [$net getName]] < 0 && $iterations <= 3} {
    odb::dbWire_destroy [$net getWire]
    [odb::dbWire_create $net] append $hold
  }
  odb::dbWire_destroy $hold
}
if {$iterations > 3} {
  close $report
  error "function_eco: $iterations route iterations, kept clock wires not restored"
}
set violations [drt::detailed_route_num_drvs]
report_line "router violations $violations"

if {![design_is_routed]} {
  error "function_eco: nets left unrouted"
}

set marks_after [wire_marks $block]
set rerouted 0
dict for {name mark} $marks_after {
  if {![dict exists $marks_before $name] || [dict get $marks_before $name] ne $mark} {
    incr rerouted
  }
}
report_line "nets ripped up [expr {[llength $changed] + [llength $ripped]}] rerouted $rerouted"

# ----------------------------------------------------------------------------
# Fill and write
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $start/6_final.sdc $::env(RESULTS_DIR)/5_route.sdc
report_line "wall time to the written database [expr {[clock seconds] - $stage_start}] s"

if {$violations > 0} {
  close $report
  error "function_eco: $violations router violations left"
}

# ----------------------------------------------------------------------------
# Timing after the route
# ----------------------------------------------------------------------------

# Extraction rewrites the session's wires, so it follows the write
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_function_eco.spef
read_parasitics $::env(RESULTS_DIR)/5_4_function_eco.spef
slack_lines after
close $report

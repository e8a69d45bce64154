# ============================================================================
# eco.tcl          port buffers and timing repair, routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(QDEC_PORT_BUFFER)]
set report [open $::env(REPORTS_DIR)/5_4_eco.txt w]

proc slack_lines {report label} {
  foreach {corner kind} {slow max slow min fast max fast min} {
    puts $report [format "%-6s %-4s %-3s worst slack %8.1f ps  total negative slack %10.1f ps" \
      $label $corner $kind [sta::worst_slack -corner $corner -$kind] \
      [sta::total_negative_slack -corner $corner -$kind]]
  }
}

# ----------------------------------------------------------------------------
# Parasitics of the routed block
# ----------------------------------------------------------------------------

# Via resistances of the platform's RC set-up, in ohms a cut, since the
# technology LEF gives none. The kit's extraction rules have one corner, so
# the same SPEF is read for both.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
slack_lines $report before

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Outputs driven straight from logic
# ----------------------------------------------------------------------------

# The scan outputs are joined to the last flip-flop of each chain after
# placement, where the flow's port buffering has already run. An output port
# needs a buffer of its own whose output net reaches nothing else.
proc port_needs_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
    return 0
  }
  if {[llength [$net getBTerms]] != 1} {
    return 1
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$driver eq "" || $loads > 0} {
    return 1
  }
  return [expr {![string match BUF* [[$driver getMaster] getName]]}]
}

remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

set added {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || ![port_needs_buffer $bterm]} {
    continue
  }
  set net    [$bterm getNet]
  set name   [$bterm getName]
  set index  [llength $added]
  set buffer [odb::dbInst_create $block $master "port_buffer_$index"]
  set inner  [odb::dbNet_create $block "port_net_$index"]

  # The port keeps its net, which may carry the port's own name, so that the
  # written netlist joins no internal net to the port. Driver and loads move
  # to the new net ahead of the buffer.
  $inner setSigType [$net getSigType]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $net

  # The buffer starts at the pin and is legalized below
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin_box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin_box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  lappend added [list $buffer $inner $net]
  puts $report [format "%-16s port_buffer_%-3d from %s" $name $index [$net getName]]
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Margins in ps past the SDC's uncertainty, against the slack that a full
# reroute moves. Runs 9 and 10 of the run table, the same placement routed
# twice, differed by 6.2 ps in setup at SS and 0.6 ps in hold at FF. Setup is
# repaired by sizing alone, so that no net is split.
set setup_margin 10
set hold_margin  8
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -skip_pin_swap -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
slack_lines $report repair

# ----------------------------------------------------------------------------
# Legalization of the new and resized cells alone
# ----------------------------------------------------------------------------

set changed {}
set changed_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
    dict set changed_names $name 1
    puts $report [format "added    %-48s %s" $name [[$inst getMaster] getName]]
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    dict set changed_names $name 1
    puts $report [format "resized  %-48s %s to %s" $name [dict get $before $name] \
      [[$inst getMaster] getName]]
  }
}
puts $report "cells added or resized [llength $changed]"

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

filler_placement $::env(FILL_CELLS)
global_connect

# ----------------------------------------------------------------------------
# Routing from the new guides
# ----------------------------------------------------------------------------

# Detailed routing around the old wires stopped with DRT-1231 (a pin without
# an access point) on a flip-flop that the ECO did not touch, and with guides
# left on the changed nets alone it began with 3.2 million violations, since
# the router laid new wires over the kept ones. Every signal and clock wire is
# therefore removed, and the whole block is routed again from the incremental
# global route, which differs from the stage's own only on the changed nets.
global_route -end_incremental
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts $report "wires removed from $rerouted nets"

set drt_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend drt_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$drt_args

if {![design_is_routed]} {
  error "eco: nets left unrouted"
}
puts $report "buffers added [llength $added]"
close $report

write_db $::env(RESULTS_DIR)/5_route.odb

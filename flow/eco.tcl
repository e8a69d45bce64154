# ============================================================================
# eco.tcl          port buffers on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(QDEC_PORT_BUFFER)]
set report [open $::env(REPORTS_DIR)/5_4_eco.txt w]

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
# Legalization of the new cells alone
# ----------------------------------------------------------------------------

set new_cells [lmap entry $added {lindex $entry 0}]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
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
# an access point) on a flip-flop that the ECO did not touch. Every signal and
# clock wire is therefore removed, and the whole block is routed again from
# the incremental global route, which differs from the stage's own only on
# the changed nets.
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

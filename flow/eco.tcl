# ============================================================================
# eco.tcl          port buffers and timing repair, routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# The stage starts from a database, so the don't-use list of the other stages
# is not in force here. Repair without it would pick barred cells (HB*xp67).
if {![env_var_exists_and_non_empty DONT_USE_CELLS]} {
  error "eco: DONT_USE_CELLS is not set"
}
set_dont_use $::env(DONT_USE_CELLS)

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(QDEC_PORT_BUFFER)]
set report [open $::env(REPORTS_DIR)/5_4_eco.txt w]

proc slack_lines {report label} {
  foreach {corner kind} {slow max slow min fast max fast min} {
    puts $report [format "%-6s %-4s %-3s worst slack %8.1f ps  total negative slack %10.1f ps" \
      $label $corner $kind [sta::worst_slack -corner $corner -$kind] \
      [sta::total_negative_slack -corner $corner -$kind]]
  }
  flush $report
}

# The kit's extraction rules have one corner, so the same SPEF is read for both
proc extract_corners {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# ----------------------------------------------------------------------------
# Parasitics of the routed block
# ----------------------------------------------------------------------------

# Via resistances of the platform's RC set-up, in ohms a cut, since the
# technology LEF gives none
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_corners $::env(RESULTS_DIR)/5_4_eco.spef
slack_lines $report before

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Ports joined straight to logic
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

# The clock tree's timing repair may remove the flow's input buffer of a
# scan input (run 28 lost that of scan_in[15]). An input port needs a buffer
# as the only load of its net.
proc input_needs_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
    return 0
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    return 0
  }
  if {[llength [$net getBTerms]] != 1 || [llength $loads] != 1} {
    return 1
  }
  set load [[lindex $loads 0] getInst]
  return [expr {![string match BUF* [[$load getMaster] getName]]}]
}

remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

set added {}
foreach bterm [$block getBTerms] {
  set direction [$bterm getIoType]
  if {!($direction eq "OUTPUT" && [port_needs_buffer $bterm])
      && !($direction eq "INPUT" && [input_needs_buffer $bterm])} {
    continue
  }
  set net    [$bterm getNet]
  set name   [$bterm getName]
  set index  [llength $added]
  set buffer [odb::dbInst_create $block $master "port_buffer_$index"]
  set inner  [odb::dbNet_create $block "port_net_$index"]

  # The port keeps its net, which may carry the port's own name, so that the
  # written netlist joins no internal net to the port. Driver and loads move
  # to the new net, ahead of the buffer for an output and behind it for an
  # input.
  $inner setSigType [$net getSigType]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {$direction eq "OUTPUT"} {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }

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
# twice, differed by 6.2 ps in setup at SS and 0.6 ps in hold at FF, and the
# reroute after the repair moved setup by 11.2 ps in run 20 and by 16.1 ps in
# run 28. Setup is repaired by sizing alone, so that no net is split.
set setup_margin 20
set hold_margin  2

# Slew after detailed routing can pass the limit on long nets that the
# estimates before routing kept within it (run 28: 13 pins of the net of
# u_bp.schedule_word[47] at 0.336 ns against 0.32 ns), so the design rules are
# repaired first on the routed parasitics, with a margin.
repair_design -slew_margin 10 -cap_margin 10 -verbose
slack_lines $report design
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -skip_pin_swap -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
slack_lines $report repair

# ----------------------------------------------------------------------------
# Legalization of the new and resized cells alone
# ----------------------------------------------------------------------------

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    dict set changed $name $inst
    puts $report [format "added    %-48s %s" $name $cell]
  } elseif {[dict get $before $name] ne $cell} {
    dict set changed $name $inst
    puts $report [format "resized  %-48s %s to %s" $name [dict get $before $name] $cell]
  }
}
puts $report "cells added or resized [dict size $changed]"

set barred 0
dict for {name inst} $changed {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr barred
      puts $report "barred   $name [[$inst getMaster] getName]"
      break
    }
  }
}
puts $report "cells of barred masters among them $barred"
if {$barred > 0} {
  close $report
  error "eco: $barred added or resized cells of barred masters"
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Routing from the new guides
# ----------------------------------------------------------------------------

# The whole block is routed again, because routing the changed nets alone
# around the kept wires has not reached 0 violations. After the extraction
# above the router misread the kept wires (3.2 million violations in its first
# iteration). With the SPEF read from file it stopped with DRT-1231 on the D
# pin of a flip-flop in g_bank[22] that the ECO does not touch, as it does on
# the unchanged database. With that net rerouted too, it still had 3,488
# violations after two iterations of 13.5 minutes each, no faster than a full
# pass over the block.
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
flush $report

set drt_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend drt_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$drt_args

if {![design_is_routed]} {
  error "eco: nets left unrouted"
}

# Fillers go in after routing, as in the flow's own fill step
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb

# ----------------------------------------------------------------------------
# Timing after the reroute
# ----------------------------------------------------------------------------

# Extraction rewrites the routed wires in the session's database. Written
# after it, run 15's database lost M2 shapes in the GDS (31,367 V1 enclosure
# markers), so the database is written first and the extraction only reports.
extract_corners $::env(RESULTS_DIR)/5_4_eco_routed.spef
slack_lines $report routed
puts $report "buffers added [llength $added]"
close $report

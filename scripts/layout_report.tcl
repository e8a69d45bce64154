# ============================================================================
# layout_report.tcl          track use, cells, outline, gating and clock arrival
# ============================================================================

set usage "usage: QDEC_LAYOUT_ODB=6_final.odb QDEC_LAYOUT_REPORT=layout.txt \[QDEC_LAYOUT_SPEF=6_final.spef\]\
 \[QDEC_ROUTED=1\] make -C \$FLOW_HOME DESIGN_CONFIG=flow/config.mk ... RUN_SCRIPT=layout_report.tcl run"

# Targets
set slvt_limit       32.0
set aspect_limit     1.02
set top_metal        7
set clock_names      {core_clk link_clk}
set physical_types   {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}
set physical_names   {^(TAPCELL|FILLER|DECAP)}
set slvt_suffix      {_SL$}
set register_masters {^(SDF|DFF|ASYNC_DFF)}

# The clock_gate instances hold 71.65% of the registers (8,926 of 12,457). The
# smallest gated groups, the parser header and the egress framer output, hold
# 64 registers or 0.51% each. Without one of them the share is 71.14%, so the
# limit sits just above that and losing any group fails.
set gated_limit      71.2

foreach name {QDEC_LAYOUT_ODB QDEC_LAYOUT_REPORT} {
  if {![info exists env($name)] || $env($name) eq ""} {
    puts $usage
    break
  }
}

# ----------------------------------------------------------------------------
# Verdicts and helpers
# ----------------------------------------------------------------------------

set failures 0
set count    0
set report   ""

proc note {text} {
  puts $text
  if {$::report ne ""} {
    puts $::report $text
  }
}

proc verdict {name faults text} {
  global failures count
  incr count
  if {[llength $faults]} {
    incr failures
    set text [join [lrange $faults 0 3] "; "]
    if {[llength $faults] > 4} {
      append text "; and [expr {[llength $faults] - 4}] more"
    }
  }
  note [format "%-4s  %-16s %s" [expr {[llength $faults] ? "FAIL" : "PASS"}] $name $text]
}

# A check that stops on an error fails, so a missing input never passes
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    verdict $name [list "could not run: $message"] ""
  }
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file readable $path]} {
    error "$name names $path, which can't be read"
  }
  return $path
}

proc loaded_block {} {
  if {$::block eq ""} {
    error "no database"
  }
  return $::block
}

proc microns {dbu} {
  return [expr {$dbu / $::units}]
}

# ----------------------------------------------------------------------------
# Report file, Liberty and database
# ----------------------------------------------------------------------------

if {[catch {
  file mkdir [file dirname [setting QDEC_LAYOUT_REPORT]]
  set report [open [setting QDEC_LAYOUT_REPORT] w]
} message]} {
  puts "FAIL  report           could not open the report file: $message"
  exit 1
}

# Corners come from the flow's own Liberty set-up, so they match the flow's runs
set timing_error ""
if {[catch {
  if {![info exists env(CORNERS)] || ![info exists env(SCRIPTS_DIR)]} {
    error "no corners set, so the run must go through the flow's run target"
  }
  source $env(SCRIPTS_DIR)/util.tcl
  source_env_var_if_exists PLATFORM_TCL
  source $env(SCRIPTS_DIR)/read_liberty.tcl
} message]} {
  set timing_error $message
}

set block ""
check database {
  read_db [input_file QDEC_LAYOUT_ODB]
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set units [expr {double([$tech getDbUnitsPerMicron])}]
  set core  [$block getCoreArea]
  set die   [$block getDieArea]
  note "layout_report: $env(QDEC_LAYOUT_ODB)"
  verdict database {} "[llength [$block getInsts]] instances, [llength [$block getNets]] nets"
}

# ----------------------------------------------------------------------------
# Wire length by layer and net kind
# ----------------------------------------------------------------------------

# Lengths are kept in database units under lengths(kind,layer), strap area under strap_areas(layer)
proc net_kind {net} {
  switch -- [$net getSigType] {
    CLOCK   { return clock }
    POWER   -
    GROUND  { return power }
    default { return signal }
  }
}

proc add_length {kind layer length} {
  set key $kind,[$layer getName]
  if {![info exists ::lengths($key)]} {
    set ::lengths($key) 0
  }
  incr ::lengths($key) $length
}

# A junction or a new path restarts the point chain. A via keeps the point and
# moves to the layer it exits on.
proc add_wire {wire kind} {
  set decoder $::decoder
  $decoder begin $wire
  set layer ""
  set last  ""
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op in $::path_codes} {
      set layer [$decoder getLayer]
      set last ""
    } elseif {$op in $::point_codes} {
      set point [lrange [expr {$op == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {$last ne ""} {
        set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        if {$length} {
          add_length $kind $layer $length
        }
      }
      set last $point
    } elseif {$op in $::via_codes} {
      set layer [$decoder getLayer]
      if {[$layer getRoutingLevel] > $::top_metal} {
        lappend ::above "via to [$layer getName] in [[$wire getNet] getName]"
      }
    }
  }
}

proc add_special_wire {swire kind} {
  foreach sbox [$swire getWires] {
    if {[$sbox isVia]} {
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      if {$via ne "NULL" && [[$via getTopLayer] getRoutingLevel] > $::top_metal} {
        lappend ::above "via to [[$via getTopLayer] getName] in [[$swire getNet] getName]"
      }
      continue
    }
    set layer [$sbox getTechLayer]
    set dx [$sbox getDX]
    set dy [$sbox getDY]
    add_length $kind $layer [expr {max($dx, $dy)}]
    if {$kind eq "power"} {
      set name [$layer getName]
      if {![info exists ::strap_areas($name)]} {
        set ::strap_areas($name) 0.0
      }
      set ::strap_areas($name) [expr {$::strap_areas($name) + double($dx) * $dy}]
    }
  }
}

set path_codes  [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set point_codes [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
set via_codes   [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
set above       {}

set wired_nets   0
set unwired_nets {}
check wires {
  set decoder [odb::dbWireDecoder]
  foreach net [[loaded_block] getNets] {
    set kind [net_kind $net]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      add_wire $wire $kind
      if {$kind ne "power"} {
        incr wired_nets
      }
    } elseif {$kind ne "power" && ![$net isSpecial]
              && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend unwired_nets [$net getName]
    }
    foreach swire [$net getSWires] {
      add_special_wire $swire $kind
    }
  }
}

# ----------------------------------------------------------------------------
# Track use of M1 to M7
# ----------------------------------------------------------------------------

# Signal share is wire length over track length, one track for each wire. Power
# share is strap area over pitch, also over track length, so a strap covers
# width / pitch tracks.
check track_use {
  set block [loaded_block]
  set rows {}
  set pitch_only {}
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {[$layer getType] ne "ROUTING" || $level < 1} {
      continue
    }
    set name [$layer getName]
    foreach kind {signal clock power} {
      set $kind [expr {[info exists lengths($kind,$name)] ? $lengths($kind,$name) : 0}]
    }
    if {$level > $top_metal} {
      if {$signal + $clock + $power > 0} {
        lappend above "[format %.1f [microns [expr {$signal + $clock + $power}]]] um of wire on $name"
      }
      continue
    }

    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set pitch [$layer getPitch]
    set span   [expr {$vertical ? [$core dy] : [$core dx]}]
    set across [expr {$vertical ? [$core dx] : [$core dy]}]
    set low    [expr {$vertical ? [$core xMin] : [$core yMin]}]
    set high   [expr {$vertical ? [$core xMax] : [$core yMax]}]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      set tracks [expr {$across / $pitch}]
      lappend pitch_only $name
    } else {
      set tracks 0
      foreach coordinate [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}] {
        incr tracks [expr {$coordinate >= $low && $coordinate <= $high}]
      }
    }
    set track_length [expr {double($tracks) * $span}]
    set strap_area [expr {[info exists strap_areas($name)] ? $strap_areas($name) : 0.0}]
    set signal_share [expr {$track_length > 0 ? 100.0 * ($signal + $clock) / $track_length : 0.0}]
    set power_share  [expr {$track_length > 0 ? 100.0 * $strap_area / $pitch / $track_length : 0.0}]
    lappend rows [format "%-5s %-10s %9.3f %8d %12.1f %12.1f %12.1f %8.1f %8.1f" $name \
      [string tolower [$layer getDirection]] [microns $pitch] $tracks \
      [microns $signal] [microns $clock] [microns $power] $signal_share $power_share]
  }

  note ""
  note "Track use in the core ([format %.3f [microns [$core dx]]] x [format %.3f [microns [$core dy]]] um)"
  note [format "%-5s %-10s %9s %8s %12s %12s %12s %8s %8s" Layer Direction "Pitch um" Tracks \
    "Signal um" "Clock um" "Power um" "Signal %" "Power %"]
  foreach row $rows {
    note $row
  }
  note "Signal % is signal and clock wire length over track length (tracks x core span)."
  note "Power % is power and ground strap length x width / pitch over the same track length."
  if {[llength $pitch_only]} {
    note "[join $pitch_only {, }] have no track grid, so their tracks are the core width over the pitch."
  }
  if {!$wired_nets} {
    note "The database holds no detailed wire, so signal and clock lengths are zero."
  }
  note ""
  verdict track_use {} "[llength $rows] routing layers, $wired_nets nets with detailed wires"
}

check above_m$top_metal {
  loaded_block
  set spare {}
  foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[$layer getRoutingLevel] > $top_metal || ([regexp {^V(\d+)$} $name -> number] && $number >= $top_metal)} {
      lappend spare $name
    }
  }
  if {[llength $spare]} {
    note "The database technology still holds [join $spare {, }]."
  }
  verdict above_m$top_metal [lsort -unique $above] "no wire or via above M$top_metal"
}

# An unrouted database passes with zero signal wire unless it must be routed
if {[info exists env(QDEC_ROUTED)] && $env(QDEC_ROUTED) eq "1"} {
  check routed {
    loaded_block
    set faults {}
    if {!$wired_nets} {
      lappend faults "no net carries a detailed wire"
    }
    if {[llength $unwired_nets]} {
      lappend faults "[llength $unwired_nets] connected nets without a wire, [join [lrange $unwired_nets 0 2] {, }]"
    }
    verdict routed $faults "all $wired_nets connected signal and clock nets carry detailed wires"
  }
}

# ----------------------------------------------------------------------------
# Cell mix and utilization
# ----------------------------------------------------------------------------

# Taps, fillers, decaps, antenna and end cells are left out of both the SLVT
# share and the cell area, since the fill step places decaps of every VT.
set cell_area  0.0
set macro_area 0.0
check slvt_share {
  set cells 0
  set slvt  0
  set skipped 0
  foreach inst [[loaded_block] getInsts] {
    set master [$inst getMaster]
    set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
    } elseif {[$master getType] in $physical_types || [regexp $physical_names [$master getName]]} {
      incr skipped
    } else {
      incr cells
      incr slvt [regexp $slvt_suffix [$master getName]]
      set cell_area [expr {$cell_area + $size}]
    }
  }
  if {!$cells} {
    error "no standard cell in the database"
  }
  set share [expr {100.0 * $slvt / $cells}]
  set faults {}
  if {$share > $slvt_limit} {
    lappend faults [format "%d of %d cells SLVT (%.1f%%), above %.0f%%" $slvt $cells $share $slvt_limit]
  }
  verdict slvt_share $faults [format "%d of %d cells SLVT (%.1f%%, at most %.0f%%), %d taps, fillers and decaps not counted" \
    $slvt $cells $share $slvt_limit $skipped]
}

check outline {
  loaded_block
  set faults {}
  note ""
  note "Outline and utilization"
  note [format "%-6s %10s %10s %12s %8s" Box "Width um" "Height um" "Area um2" "W / H"]
  foreach {name box} [list die $die core $core] {
    set width  [microns [$box dx]]
    set height [microns [$box dy]]
    set ratio [expr {$width / $height}]
    note [format "%-6s %10.3f %10.3f %12.1f %8.4f" $name $width $height [expr {$width * $height}] $ratio]
    if {max($ratio, 1.0 / $ratio) > $aspect_limit} {
      lappend faults [format "%s %.3f x %.3f um, side ratio above %.2f" $name $width $height $aspect_limit]
    }
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  note [format "standard cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
  note [format "cells over core less macros %.1f%%, cells and macros over core %.1f%%" \
    [expr {100.0 * $cell_area / ($core_area - $macro_area)}] [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  note ""
  verdict outline $faults [format "die and core side ratio at most %.2f" $aspect_limit]
}

# ----------------------------------------------------------------------------
# Clock gating
# ----------------------------------------------------------------------------

# Unit of a register, first matching pattern of its instance name
set unit_patterns {
  reset_sync          {^u_(core|link)_reset\.}
  link_unit           {^u_link\.}
  posterior_store     {^u_bp\.u_store\.}
  check_lane          {^u_bp\.g_lane\\?\[\d+\\?\]\.u_lane\.}
  bp_control          {^u_bp\.}
  round_handoff       {^u_handoff\.}
  candidate_evaluator {^u_ssf\.u_evaluator\.}
  score_argmax        {^u_ssf\.u_argmax\.}
  flip_sequencer      {^u_ssf\.}
}

proc register_unit {name} {
  foreach {unit pattern} $::unit_patterns {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return top
}

# A clock net is gated when an ICG output lies above it, through clock
# buffers and inverters only
proc gated_net {net} {
  set key [$net getName]
  if {[info exists ::gated_of($key)]} {
    return $::gated_of($key)
  }
  set gated 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set input [$inst findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set gated [gated_net [$input getNet]]
      }
    }
  }
  set ::gated_of($key) $gated
  return $gated
}

check clock_gating {
  set block [loaded_block]
  set faults {}
  array unset registers
  set gates 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match ICG* $name]} {
      incr gates
      continue
    }
    if {![regexp $register_masters $name]} {
      continue
    }
    set clock [$inst findITerm CLK]
    set gated [expr {$clock ne "NULL" && [$clock getNet] ne "NULL" && [gated_net [$clock getNet]]}]

    # Yosys names load-enable registers $_DFFE_, $_SDFFE_ or $_SDFFCE_. Ungated, they
    # take the clock every cycle and hold through a feedback multiplexer.
    set enable [regexp {\$_S?DFFC?E_} [$inst getName]]
    set unit [register_unit [$inst getName]]
    foreach key [list $unit total] {
      foreach field {count gated enable} {
        if {![info exists registers($key,$field)]} {
          set registers($key,$field) 0
        }
      }
      incr registers($key,count)
      incr registers($key,gated) $gated
      incr registers($key,enable) [expr {$enable && !$gated}]
    }
  }
  if {![info exists registers(total,count)]} {
    error "no register in the database"
  }

  note ""
  note "Registers behind a clock gate ($gates ICG cells)"
  note [format "%-20s %9s %9s %8s %12s" Unit Registers Gated "Gated %" "Ungated EN"]
  foreach unit [concat [dict keys $unit_patterns] top total] {
    if {![info exists registers($unit,count)]} {
      continue
    }
    note [format "%-20s %9d %9d %8.1f %12d" $unit $registers($unit,count) $registers($unit,gated) \
      [expr {100.0 * $registers($unit,gated) / $registers($unit,count)}] $registers($unit,enable)]
  }
  note "Ungated EN counts registers with a load enable that are clocked every cycle."
  note ""

  set share [expr {100.0 * $registers(total,gated) / $registers(total,count)}]
  if {$share < $gated_limit} {
    lappend faults [format "%d of %d registers gated (%.1f%%), below %.1f%%" \
      $registers(total,gated) $registers(total,count) $share $gated_limit]
  }
  verdict clock_gating $faults [format "%d of %d registers gated (%.1f%%, at least %.1f%%)" \
    $registers(total,gated) $registers(total,count) $share $gated_limit]
}

# ----------------------------------------------------------------------------
# Clock arrival at each corner
# ----------------------------------------------------------------------------

proc summary {times} {
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [lmap value [list $low $mean $high [expr {$high - $low}]] {expr {$value * 1e12}}]
}

# Arrivals are the sign-off's: the mean of early and late latency at the active
# edge, derates included, with the macros left out of the register set.
check clock_arrival {
  set block [loaded_block]
  if {$timing_error ne ""} {
    error $timing_error
  }
  source $env(PLATFORM_DIR)/setRC.tcl
  if {[info exists env(QDEC_LAYOUT_SPEF)] && $env(QDEC_LAYOUT_SPEF) ne ""} {
    set spef [input_file QDEC_LAYOUT_SPEF]
    foreach corner $env(CORNERS) {
      read_spef -corner $corner $spef
    }
    set parasitics "extracted ([file tail $spef])"
  } else {
    # Same clock-wire estimate as the flow's clock tree step
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
  set ::clock_tree_built 1
  source [input_file SDC_FILE]

  # Register arrivals first, since measuring brings the timing up to date for the macro pins
  set faults {}
  set register_times [dict create]
  foreach clock $clock_names {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend register_times $clock,$corner $time
      }
    }
  }

  set macro_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          lappend macro_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  set macro_times [dict create]
  foreach name $macro_pins {
    set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise 1]
    if {![dict size $arrivals]} {
      lappend faults "macro pin $name reached by no clock"
    }
    dict for {clock corners} $arrivals {
      dict for {corner time} $corners {
        dict lappend macro_times $clock,$corner $time
      }
    }
  }

  note ""
  note "Clock arrival in ps, parasitics $parasitics"
  note [format "%-9s %-6s %-10s %6s %9s %9s %9s %9s" Clock Corner Pins Count Earliest Mean Latest Skew]
  foreach clock $clock_names {
    foreach corner $env(CORNERS) {
      if {![dict exists $register_times $clock,$corner]} {
        lappend faults "$clock reaches no register at the $corner corner"
        continue
      }
      set times [dict get $register_times $clock,$corner]
      note [format "%-9s %-6s %-10s %6d %9.1f %9.1f %9.1f %9.1f" $clock $corner registers [llength $times] {*}[summary $times]]
      if {[dict exists $macro_times $clock,$corner]} {
        set times [dict get $macro_times $clock,$corner]
        note [format "%-9s %-6s %-10s %6d %9.1f %9.1f %9.1f %9.1f" $clock $corner "macro pins" [llength $times] {*}[summary $times]]
      }
    }
  }
  note "Skew is the latest less the earliest arrival over all pins of one kind, not a launch and capture pair."
  note ""
  verdict clock_arrival $faults "[llength $clock_names] clocks at [join $env(CORNERS) { and }], [llength $macro_pins] macro clock pins"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if {$failures} {
  note "LAYOUT FAIL ($failures of $count checks)"
  close $report
  exit 1
}
note "LAYOUT PASS ($count checks)"
close $report
exit 0

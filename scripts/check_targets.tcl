# ============================================================================
# check_targets.tcl          floorplan and scan targets of the block
# ============================================================================

set usage "usage: QDEC_PLACED_ODB=3_place.odb QDEC_FLOORPLAN_ODB=2_floorplan.odb\
 MAX_ROUTING_LAYER=M7 MACRO_ROWS_HALO_X=1.08 MACRO_ROWS_HALO_Y=1.08 TECH_LEF=tech.lef\
 QDEC_CHAIN_MAP=scan_chains.txt \[QDEC_CTS_CHAIN_MAP=scan_chains_cts.txt\]\
 openroad -no_init -exit check_targets.tcl"

# Targets
set utilization_target    46.0
set utilization_tolerance 1.0
set aspect_limit          1.02
set cell_keepout          1.08
set macro_spacing         2.16
set pin_edge_clearance    10.0
set chain_count           16
set chain_tolerance       0.05
set top_metal             7
set removed_layers        {M8 M9 V7 V8}
set clock_ports           {core_clk link_clk}
set first_stage_pattern   {(^|\.)first_stage\M}

# Port pattern, die edge and half of that edge
set pin_rules {
  {^ingress_}                                  south west
  {^egress_}                                   south east
  {^(core|link)_(clk|rst_n)$}                  south middle
  {^(test_mode|scan_en|scan_(in|out)\[\d+\])$} west  any
}

foreach name {QDEC_PLACED_ODB QDEC_FLOORPLAN_ODB MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y TECH_LEF
              QDEC_CHAIN_MAP} {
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
  puts [format "%-4s  %-18s %s" [expr {[llength $faults] ? "FAIL" : "PASS"}] $name $text]
}

# A check that stops on an error fails, so a missing input never passes.
# QDEC_TARGET_CHECKS, where set, names the checks to run on a later database.
proc check {name body} {
  if {[info exists ::env(QDEC_TARGET_CHECKS)] && $name ne "database" &&
      $name ni $::env(QDEC_TARGET_CHECKS)} {
    return
  }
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

# Boxes are lists {x0 y0 x1 y1} in database units
proc box {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc grown {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc inside {inner outer} {
  lassign $inner ix0 iy0 ix1 iy1
  lassign $outer ox0 oy0 ox1 oy1
  return [expr {$ox0 <= $ix0 && $oy0 <= $iy0 && $ix1 <= $ox1 && $iy1 <= $oy1}]
}

proc placed_block {} {
  if {$::block eq ""} {
    error "no placed database"
  }
  return $::block
}

# ----------------------------------------------------------------------------
# Utilization at the floorplan
# ----------------------------------------------------------------------------

check utilization {
  set floorplan [odb::dbDatabase_create]
  odb::read_db $floorplan [input_file QDEC_FLOORPLAN_ODB]
  set floorplan_block [[$floorplan getChip] getBlock]
  set units [expr {double([$floorplan getDbuPerMicron])}]
  set used 0.0
  foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {
      set used [expr {$used + [$master getWidth] / $units * [$master getHeight] / $units}]
    }
  }
  set core [$floorplan_block getCoreArea]
  set percent [expr {100.0 * $used / ([$core dx] / $units * [$core dy] / $units)}]
  set faults {}
  if {abs($percent - $utilization_target) > $utilization_tolerance} {
    lappend faults [format "%.1f%% of the core, not %.0f%% +- %.1f" $percent $utilization_target $utilization_tolerance]
  }
  verdict utilization $faults [format "%.1f%% of the core in macros and cells (target %.0f%% +- %.1f)" \
    $percent $utilization_target $utilization_tolerance]
  odb::dbDatabase_destroy $floorplan
}

# ----------------------------------------------------------------------------
# Outline and macros
# ----------------------------------------------------------------------------

set block ""
check database {
  read_db [input_file QDEC_PLACED_ODB]
  set block [ord::get_db_block]
}

check outline {
  set block [placed_block]
  set faults {}
  set sizes {}
  foreach {name rect} [list core [$block getCoreArea] die [$block getDieArea]] {
    set ratio [expr {double(max([$rect dx], [$rect dy])) / min([$rect dx], [$rect dy])}]
    set size [format "%s %.3f x %.3f um (%.3f)" $name [ord::dbu_to_microns [$rect dx]] [ord::dbu_to_microns [$rect dy]] $ratio]
    lappend sizes $size
    if {$ratio > $aspect_limit} {
      lappend faults "$size, side ratio above $aspect_limit"
    }
  }
  verdict outline $faults "[join $sizes {, }], side ratio at most $aspect_limit"
}

# The outline was frozen at RTL freeze and stands in the flow settings
check frozen_outline {
  set block [placed_block]
  set faults {}
  foreach {name rect variable} [list die [$block getDieArea] QDEC_DIE_AREA core [$block getCoreArea] QDEC_CORE_AREA] {
    set frozen [setting $variable]
    set placed [lmap edge [box $rect] {format %.3f [ord::dbu_to_microns $edge]}]
    set expected [lmap edge $frozen {format %.3f $edge}]
    if {$placed ne $expected} {
      lappend faults "$name {$placed}, frozen {$expected}"
    }
  }
  verdict frozen_outline $faults "die {[setting QDEC_DIE_AREA]} and core {[setting QDEC_CORE_AREA]} as frozen"
}

# Masters that the flow bars from synthesis and repair. Scan flip-flops come
# from the scan swap, clock gates from the RTL's wrapper and fillers from the
# routing stage, so only those stand on a barred master.
check barred_masters {
  set patterns [setting DONT_USE_CELLS]
  set faults {}
  set kept 0
  foreach inst [[placed_block] getInsts] {
    set master [[$inst getMaster] getName]
    set barred 0
    foreach pattern $patterns {
      if {[string match $pattern $master]} {
        set barred 1
      }
    }
    if {!$barred} {
      continue
    }
    if {[string match SDFH* $master] || [string match FILLER* $master] ||
        ([string match ICG* $master] && [string match *u_icg [$inst getName]])} {
      incr kept
      continue
    }
    lappend faults "[$inst getName] is $master"
  }
  verdict barred_masters $faults "no instance of a barred master beyond $kept scan flip-flops, clock gates and fillers"
}

proc unplaced {insts} {
  set names [lmap inst $insts {expr {[$inst isPlaced] ? [continue] : [$inst getName]}}]
  return [expr {[llength $names] ? [list "[llength $names] macros not placed"] : {}}]
}

set macros {}
check macro_orientation {
  set faults {}
  foreach inst [[placed_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    if {![$inst isPlaced]} {
      lappend faults "[$inst getName] not placed"
    } elseif {[$inst getOrient] ni {R0 MY}} {
      lappend faults "[$inst getName] in [$inst getOrient]"
    }
  }
  if {![llength $macros]} {
    lappend faults "no macro in the design"
  }
  verdict macro_orientation $faults "[llength $macros] macros, all in R0 or MY"
}

check macro_keepout {
  set halo_x [setting MACRO_ROWS_HALO_X]
  set halo_y [setting MACRO_ROWS_HALO_Y]
  set faults [unplaced $macros]
  if {$halo_x < $cell_keepout || $halo_y < $cell_keepout} {
    lappend faults "row halo $halo_x x $halo_y um below $cell_keepout um"
  }
  set core [box [[placed_block] getCoreArea]]
  set placed {}
  foreach inst [[placed_block] getInsts] {
    if {[$inst isPlaced]} {
      lappend placed $inst [box [$inst getBBox]] [[$inst getMaster] isBlock]
    }
  }
  foreach {inst inst_box is_macro} $placed {
    if {!$is_macro} {
      continue
    } elseif {![inside $inst_box $core]} {
      lappend faults "[$inst getName] outside the core"
    }
    set cell_zone  [grown $inst_box [ord::microns_to_dbu $cell_keepout]]
    set macro_zone [grown $inst_box [ord::microns_to_dbu $macro_spacing]]
    foreach {other other_box other_is_macro} $placed {
      if {$other eq $inst} {
        continue
      } elseif {$other_is_macro && [overlaps $macro_zone $other_box]} {
        lappend faults "[$other getName] closer than $macro_spacing um to [$inst getName]"
      } elseif {!$other_is_macro && [overlaps $cell_zone $other_box]} {
        lappend faults "[$other getName] within $cell_keepout um of [$inst getName]"
      }
    }
  }
  verdict macro_keepout $faults "macros in the core, cells $cell_keepout um and macros $macro_spacing um\
    clear of every macro, row halo $halo_x x $halo_y um"
}

# The pin edge is the side of a macro that most of its signal pins touch. The strip in
# front of it must lie in the core and hold no other macro, so the pins face the logic.
check macro_pin_edge {
  set core [box [[placed_block] getCoreArea]]
  set depth [ord::microns_to_dbu $pin_edge_clearance]
  set faults [unplaced $macros]
  set edges {}
  foreach inst $macros {
    if {![$inst isPlaced]} {
      continue
    }
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    set sides [dict create west 0 east 0 south 0 north 0]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        lassign [box [$iterm getBBox]] pin_x0 pin_y0 pin_x1 pin_y1
        dict incr sides west  [expr {$pin_x0 <= $x0}]
        dict incr sides east  [expr {$pin_x1 >= $x1}]
        dict incr sides south [expr {$pin_y0 <= $y0}]
        dict incr sides north [expr {$pin_y1 >= $y1}]
      }
    }
    set side [lindex [lsort -stride 2 -index 1 -integer -decreasing $sides] 0]
    lappend edges "[$inst getOrient] pins $side"
    set strip [dict get [dict create \
      west  [list [expr {$x0 - $depth}] $y0 $x0 $y1] \
      east  [list $x1 $y0 [expr {$x1 + $depth}] $y1] \
      south [list $x0 [expr {$y0 - $depth}] $x1 $y0] \
      north [list $x0 $y1 $x1 [expr {$y1 + $depth}]]] $side]
    if {![inside $strip $core]} {
      lappend faults "[$inst getName] has its pins ($side) toward the core edge"
    }
    foreach other $macros {
      if {$other ne $inst && [overlaps $strip [box [$other getBBox]]]} {
        lappend faults "[$other getName] within $pin_edge_clearance um of the pins of [$inst getName]"
      }
    }
  }
  if {![llength $macros]} {
    lappend faults "no macro in the design"
  }
  verdict macro_pin_edge $faults \
    "$pin_edge_clearance um of core free of macros before every pin edge ([join [lsort -unique $edges] {, }])"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

check pin_sides {
  set block [placed_block]
  lassign [box [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
  set middle [expr {($die_x0 + $die_x1) / 2}]
  set reach [ord::microns_to_dbu 1.0]
  set faults {}
  set ports [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
      lappend faults "$name not placed"
      continue
    }
    lassign [box [$bterm getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    lassign [lsort -stride 2 -index 1 -integer [list south [expr {$y0 - $die_y0}] north [expr {$die_y1 - $y1}] \
      west [expr {$x0 - $die_x0}] east [expr {$die_x1 - $x1}]]] edge distance
    if {$distance > $reach} {
      set edge inside
    }
    set half ""
    foreach {pattern wanted_edge half} $pin_rules {
      if {[regexp $pattern $name]} {
        break
      }
      set half ""
    }
    if {$half eq ""} {
      lappend faults "$name has no planned side"
      continue
    }
    dict lappend ports $half $x
    if {$edge ne $wanted_edge || ($half eq "west" && $x >= $middle) || ($half eq "east" && $x <= $middle)} {
      set planned "the $wanted_edge edge"
      if {$half in {west east}} {
        append planned ", $half half"
      }
      lappend faults "$name on $edge at x = [ord::dbu_to_microns $x] um, planned for $planned"
    }
  }
  foreach half {west middle east} {
    if {![dict exists $ports $half]} {
      lappend faults "no $half port on the south edge"
    }
  }
  if {![llength $faults]} {
    set ingress_east [tcl::mathfunc::max {*}[dict get $ports west]]
    set egress_west  [tcl::mathfunc::min {*}[dict get $ports east]]
    foreach x [dict get $ports middle] {
      if {$x <= $ingress_east || $x >= $egress_west} {
        lappend faults "a clock or reset pin at x = [ord::dbu_to_microns $x] um, not between ingress and egress"
      }
    }
  }
  verdict pin_sides $faults \
    "[tcl::mathop::+ {*}[lmap {half list} $ports {llength $list}]] signal ports on their planned sides"
}

# ----------------------------------------------------------------------------
# Metal stack
# ----------------------------------------------------------------------------

check routing_layers {
  placed_block
  set top [setting MAX_ROUTING_LAYER]
  set faults {}
  if {![regexp {^M(\d+)$} $top -> number] || $number > $top_metal} {
    lappend faults "MAX_ROUTING_LAYER is $top"
  }
  set lef [open [input_file TECH_LEF]]
  foreach line [split [read $lef] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer] && $layer in $removed_layers} {
      lappend faults "$layer in [file tail $env(TECH_LEF)]"
    }
  }
  close $lef
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getName] in $removed_layers} {
      lappend faults "[$layer getName] in the database technology"
    }
  }
  verdict routing_layers [lsort -unique $faults] \
    "MAX_ROUTING_LAYER $top, no [join $removed_layers /] in the technology LEF or the database"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SI] ne "NULL"}]
}

# Input and output of a buffer or inverter, or nothing for any other cell
proc through_pins {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $inputs] == 1 && [llength $outputs] == 1} {
    return [concat $inputs $outputs]
  }
  return {}
}

# Clock port behind a register, through buffers and clock gates
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set level 0} {$level < 64 && $iterm ni {"" NULL} && [$iterm getNet] ne "NULL"} {incr level} {
    set net [$iterm getNet]
    if {![info exists ::clock_roots($net)]} {
      set ::clock_roots($net) ""
      foreach bterm [$net getBTerms] {
        set ::clock_roots($net) [$bterm getName]
      }
    }
    if {$::clock_roots($net) ne ""} {
      return $::clock_roots($net)
    }
    set iterm ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set iterm [[$other getInst] findITerm CLK]
        if {$iterm eq "NULL"} {
          set iterm [lindex [through_pins [$other getInst]] 0]
        }
      }
    }
  }
  return "none"
}

# Scan inputs and scan_out ports that a net reaches directly or through buffers.
# Hold repair after the tree already puts up to five buffers in series on a shift
# path, and the repair at global route can add more, so the search goes deep.
proc next_links {net} {
  set found {}
  set nets [list $net]
  for {set level 0} {$level < 64 && [llength $nets] && ![llength $found]} {incr level} {
    set onward {}
    foreach one $nets {
      foreach bterm [$one getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$one getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        } elseif {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst]} {
          lappend found [list flop $inst]
        } elseif {[llength [set pins [through_pins $inst]]] && [[lindex $pins 1] getNet] ne "NULL"} {
          lappend onward [[lindex $pins 1] getNet]
        }
      }
    }
    set nets $onward
  }
  return $found
}

# Chains are traced in the netlist from scan_in[k] through SI and QN pins to scan_out[k]
set chains [dict create]
check scan_chains {
  set block [placed_block]
  set faults {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set flops {}
    set seen [dict create]
    while 1 {
      set links [expr {$net eq "NULL" ? {} : [next_links $net]}]
      lassign [lindex $links 0] kind target
      if {[llength $links] != 1} {
        lappend faults "chain $chain reaches [llength $links] scan inputs after [llength $flops] flops"
      } elseif {$kind eq "port" && $target ne "scan_out\[$chain\]"} {
        lappend faults "chain $chain ends on $target"
      } elseif {$kind eq "port"} {
        dict set chains $chain $flops
      } elseif {[dict exists $seen $target]} {
        lappend faults "chain $chain loops"
      } else {
        dict set seen $target 1
        lappend flops $target
        set net [[$target findITerm QN] getNet]
        continue
      }
      break
    }
  }
  verdict scan_chains $faults \
    "$chain_count chains traced from scan_in to scan_out, [join [lmap {chain flops} $chains {llength $flops}]] flops"
}

proc traced_chains {} {
  if {![dict size $::chains]} {
    error "no chain traced"
  }
  return $::chains
}

set chain_clocks [dict create]
check scan_domains {
  set faults {}
  set counts [dict create]
  foreach {chain flops} [traced_chains] {
    set roots [lsort -unique [lmap inst $flops {clock_root $inst}]]
    if {[llength $roots] != 1 || [lindex $roots 0] ni $clock_ports} {
      lappend faults "chain $chain on [join $roots {, }]"
      dict set chain_clocks $chain mixed
    } else {
      dict set chain_clocks $chain [lindex $roots 0]
      dict incr counts [lindex $roots 0]
    }
  }
  verdict scan_domains $faults \
    "each traced chain on one clock ([join [lmap {clock number} $counts {list $number on $clock}] {, }])"
}

# Longest chain when a domain's flops are shared out among its chains
proc chain_length {entry} {
  lassign $entry total share
  return [expr {($total + $share - 1) / $share}]
}

proc by_length {a b} {
  return [expr {[chain_length $a] - [chain_length $b]}]
}

# One-domain chains can't all be equal when the domains differ in size. Chains must be even
# within their domain, and the longest no longer than the best split of the chains allows.
check scan_balance {
  set lengths [dict create]
  foreach {chain flops} [traced_chains] {
    dict lappend lengths [dict get $chain_clocks $chain] [llength $flops]
  }
  set totals [dict create]
  foreach inst [[placed_block] getInsts] {
    if {[is_scan_flop $inst]} {
      dict incr totals [clock_root $inst]
    }
  }
  set split [dict map {clock total} $totals {list $total 1}]
  for {set spare [expr {$chain_count - [dict size $split]}]} {$spare > 0} {incr spare -1} {
    set worst [lindex [lsort -stride 2 -index 1 -command by_length -decreasing $split] 0]
    dict update split $worst entry {
      lset entry 1 [expr {[lindex $entry 1] + 1}]
    }
  }
  set best [tcl::mathfunc::max {*}[lmap {clock entry} $split {chain_length $entry}]]
  set faults {}
  set figures {}
  foreach {clock numbers} $lengths {
    set mean [expr {double([tcl::mathop::+ {*}$numbers]) / [llength $numbers]}]
    set figure "$clock [llength $numbers] chains of [tcl::mathfunc::min {*}$numbers] to [tcl::mathfunc::max {*}$numbers]"
    lappend figures $figure
    if {[tcl::mathfunc::min {*}$numbers] < (1 - $chain_tolerance) * $mean
        || [tcl::mathfunc::max {*}$numbers] > (1 + $chain_tolerance) * $mean} {
      lappend faults "$figure, beyond [expr {round(100 * $chain_tolerance)}]% of their mean"
    }
  }
  set longest [tcl::mathfunc::max {*}[concat {*}[dict values $lengths]]]
  if {$longest > (1 + $chain_tolerance) * $best} {
    lappend faults "longest chain $longest flops, over [expr {round(100 * $chain_tolerance)}]% above the best split's $best"
  }
  verdict scan_balance $faults \
    "[join $figures {, }], longest $longest against $best at best, tolerance [expr {round(100 * $chain_tolerance)}]%"
}

check scan_ends {
  set faults {}
  foreach {chain flops} [traced_chains] {
    if {![llength $flops]} {
      lappend faults "chain $chain holds no flop"
    } elseif {[regexp $first_stage_pattern [[lindex $flops end] getName]]} {
      lappend faults "chain $chain ends on [[lindex $flops end] getName]"
    }
  }
  verdict scan_ends $faults "no traced chain ends on a synchronizer's first stage"
}

check scan_coverage {
  set chained [dict create]
  foreach flop [concat {*}[dict values $chains]] {
    dict set chained $flop 1
  }
  set total 0
  set faults {}
  foreach inst [[placed_block] getInsts] {
    if {[is_scan_flop $inst]} {
      incr total
      if {![dict exists $chained $inst]} {
        lappend faults "[$inst getName] on no chain"
      }
    }
  }
  if {[llength $faults]} {
    set faults [linsert $faults 0 "[llength $faults] of $total scan flops on no chain"]
  } elseif {!$total} {
    lappend faults "no scan flop in the design"
  }
  verdict scan_coverage $faults "all $total scan flops on traced chains"
}

# The chain map that goes with the database is the placement's, or after the
# clock tree the reordered one named by QDEC_CTS_CHAIN_MAP
check scan_map {
  set variable QDEC_CHAIN_MAP
  if {[info exists env(QDEC_CTS_CHAIN_MAP)] && $env(QDEC_CTS_CHAIN_MAP) ne ""} {
    set variable QDEC_CTS_CHAIN_MAP
  }
  set path [input_file $variable]
  set listed [dict create]
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\d+)\s+(\S+)} $line -> chain name]} {
      dict lappend listed $chain $name
    }
  }
  close $file
  set faults {}
  foreach {chain flops} [traced_chains] {
    set names [lmap inst $flops {$inst getName}]
    set expected {}
    if {[dict exists $listed $chain]} {
      set expected [dict get $listed $chain]
    }
    set size [expr {max([llength $names], [llength $expected])}]
    for {set position 0} {$position < $size} {incr position} {
      if {[lindex $names $position] ne [lindex $expected $position]} {
        lappend faults "chain $chain: flop $position is [lindex [concat $names none] $position],\
          the map has [lindex [concat $expected none] $position]"
        break
      }
    }
  }
  foreach chain [dict keys $listed] {
    if {![dict exists $chains $chain]} {
      lappend faults "chain $chain of the map not traced"
    }
  }
  verdict scan_map $faults "traced chains as listed in [file tail $path] ($variable)"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if {$failures} {
  puts "TARGETS FAIL ($failures of $count checks)"
  exit 1
}
puts "TARGETS PASS ($count checks)"
exit 0

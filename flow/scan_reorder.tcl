# ============================================================================
# scan_reorder.tcl          scan chain order against the built clock tree
# ============================================================================

# Each chain keeps its band and its location order. Only the flops inside one
# window of the chain are put in a new order, so that a chain runs through
# one clock leaf at a time and from the later leaf to the earlier one.

# The flow sources this file inside a proc, so the tables that the procs
# below read are declared global
global flop_inst flop_arrival flop_leaf flop_gate flop_x flop_y late_limit dropped_buffers

set block      [ord::get_db_block]
set start_time [clock milliseconds]
set units_per_um [expr {double([$block getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------------
# Clock arrival, leaf and gate of every register
# ----------------------------------------------------------------------------

# Arrivals in ps at every corner, midway between early and late
set arrival_of [dict create]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    dict set arrival_of $name [dict map {corner time} $corners {expr {$time * 1e12}}]
    set clock_of($name) $clock
  }
}
set corners [dict keys [lindex [dict values $arrival_of] 0]]

# The clock gate or port behind a clock net, through buffers and inverters
proc clock_source {net} {
  global source_of
  set name [$net getName]
  if {[info exists source_of($name)]} {
    return $source_of($name)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    set source [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs $pin
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]] || [llength $inputs] != 1} {
      set source [$inst getName]
    } else {
      set source [clock_source [[lindex $inputs 0] getNet]]
    }
  }
  set source_of($name) $source
  return $source
}

# ----------------------------------------------------------------------------
# Chains of the placement
# ----------------------------------------------------------------------------

# Flops are numbered in map order. A synchronizer's two stages form one unit.
set map [open $::env(QDEC_CHAIN_MAP)]
set names_of [dict create]
foreach line [split [read $map] "\n"] {
  if {[regexp {^(\d+)\s+(\S+)} $line -> chain name]} {
    dict lappend names_of $chain $name
  }
}
close $map

set flop_count 0
set chains {}
dict for {chain names} $names_of {
  set units {}
  for {set position 0} {$position < [llength $names]} {incr position} {
    set name [lindex $names $position]
    set ids {}
    if {[regexp {^(.*_sync\.)first_stage(.*)$} $name -> prefix suffix]} {
      if {[lindex $names $position+1] ne "${prefix}q$suffix"} {
        utl::error FLW 950 "chain $chain: $name is not followed by its second stage"
      }
      set members [list $name "${prefix}q$suffix"]
      incr position
    } else {
      set members [list $name]
    }
    foreach member $members {
      set inst [$block findInst $member]
      if {$inst eq "NULL"} {
        utl::error FLW 951 "chain $chain: no instance $member"
      }
      if {![dict exists $arrival_of $member]} {
        utl::error FLW 952 "chain $chain: no clock arrival at $member"
      }
      set clock_net [[$inst findITerm CLK] getNet]
      set flop_inst($flop_count) $inst
      set flop_arrival($flop_count) [lmap corner $corners {dict get $arrival_of $member $corner}]
      set flop_leaf($flop_count)    [$clock_net getName]
      set flop_gate($flop_count)    [clock_source $clock_net]
      set box [$inst getBBox]
      set flop_x($flop_count) [expr {([$box xMin] + [$box xMax]) / 2 / $units_per_um}]
      set flop_y($flop_count) [expr {([$box yMin] + [$box yMax]) / 2 / $units_per_um}]
      lappend ids $flop_count
      incr flop_count
    }
    lappend units $ids
  }
  lappend chains $chain $units
}

# ----------------------------------------------------------------------------
# Cost of a hop
# ----------------------------------------------------------------------------

# A hop costs its length in um plus every ps by which the capturing clock is
# later than the launching one at the worse corner. A hop 5 ps or more late
# costs 100 more, and one between clock gates 5 more.
set late_limit 5.0

proc hop_skew {from to} {
  global flop_arrival
  set skew -1e9
  foreach launch $flop_arrival($from) capture $flop_arrival($to) {
    set skew [expr {max($skew, $capture - $launch)}]
  }
  return $skew
}

proc hop_length {from to} {
  global flop_x flop_y
  return [expr {abs($flop_x($from) - $flop_x($to)) + abs($flop_y($from) - $flop_y($to))}]
}

proc hop_cost {from to} {
  global flop_gate late_limit
  if {$from eq "" || $to eq ""} {
    return 0.0
  }
  set skew [hop_skew $from $to]
  set cost [expr {[hop_length $from $to] + max(0.0, $skew)}]
  if {$skew >= $late_limit} {
    set cost [expr {$cost + 100}]
  }
  if {$flop_gate($from) ne $flop_gate($to)} {
    set cost [expr {$cost + 5}]
  }
  return $cost
}

proc order_cost {entry units exit} {
  set cost 0.0
  set previous $entry
  foreach unit $units {
    set cost [expr {$cost + [hop_cost $previous [lindex $unit 0]]}]
    set previous [lindex $unit end]
  }
  return [expr {$cost + [hop_cost $previous $exit]}]
}

# ----------------------------------------------------------------------------
# Order of one window
# ----------------------------------------------------------------------------

proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -exact -not $items $item]] {
      lappend result [concat [list $item] $rest]
    }
  }
  return $result
}

# Units are grouped by clock leaf, and each group is run through once, forward
# or backward. Up to six groups are tried in every order. With more, the groups
# go by falling arrival. The window's present order stays unless a new one costs less.
proc order_window {entry units exit} {
  global flop_leaf flop_arrival
  set members [dict create]
  foreach unit $units {
    dict lappend members $flop_leaf([lindex $unit 0]) $unit
  }
  set groups [dict values $members]
  set count [llength $groups]

  for {set group 0} {$group < $count} {incr group} {
    set forward [lindex $groups $group]
    set sequence($group,0) $forward
    set sequence($group,1) [lreverse $forward]
    foreach direction {0 1} {
      set sequence_cost($group,$direction) [order_cost "" $sequence($group,$direction) ""]
      set head($group,$direction) [lindex $sequence($group,$direction) 0 0]
      set tail($group,$direction) [lindex $sequence($group,$direction) end end]
    }
  }
  for {set from 0} {$from < $count} {incr from} {
    foreach from_direction {0 1} {
      for {set to 0} {$to < $count} {incr to} {
        foreach to_direction {0 1} {
          set link($from,$from_direction,$to,$to_direction) \
            [hop_cost $tail($from,$from_direction) $head($to,$to_direction)]
        }
      }
    }
  }

  if {$count <= 6} {
    if {![info exists ::orders_of($count)]} {
      set ::orders_of($count) [permutations [lsearch -all [lrepeat $count 0] 0]]
    }
    set candidates $::orders_of($count)
  } else {
    set ranked {}
    for {set group 0} {$group < $count} {incr group} {
      set times [lmap unit [lindex $groups $group] {tcl::mathfunc::max {*}$flop_arrival([lindex $unit 0])}]
      lappend ranked [list $group [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    }
    set candidates [list [lmap ranking [lsort -real -decreasing -index 1 $ranked] {lindex $ranking 0}]]
  }

  # Directions by dynamic programming along each group order
  set best_cost  [order_cost $entry $units $exit]
  set best_order $units
  foreach candidate $candidates {
    set first [lindex $candidate 0]
    foreach direction {0 1} {
      set cost($direction) [expr {[hop_cost $entry $head($first,$direction)] + $sequence_cost($first,$direction)}]
      set path($direction) [list $direction]
    }
    set previous $first
    foreach group [lrange $candidate 1 end] {
      foreach direction {0 1} {
        set via_forward  [expr {$cost(0) + $link($previous,0,$group,$direction)}]
        set via_backward [expr {$cost(1) + $link($previous,1,$group,$direction)}]
        if {$via_forward <= $via_backward} {
          set next_cost($direction) [expr {$via_forward + $sequence_cost($group,$direction)}]
          set next_path($direction) [concat $path(0) $direction]
        } else {
          set next_cost($direction) [expr {$via_backward + $sequence_cost($group,$direction)}]
          set next_path($direction) [concat $path(1) $direction]
        }
      }
      array set cost [array get next_cost]
      array set path [array get next_path]
      set previous $group
    }
    foreach direction {0 1} {
      set total [expr {$cost($direction) + [hop_cost $tail($previous,$direction) $exit]}]
      if {$total < $best_cost - 1e-6} {
        set best_cost $total
        set best_order {}
        foreach group $candidate chosen $path($direction) {
          lappend best_order {*}$sequence($group,$chosen)
        }
      }
    }
  }
  return $best_order
}

# ----------------------------------------------------------------------------
# Order of every chain
# ----------------------------------------------------------------------------

# Windows hold 16 units. On the 1.0 placement, windows of 8 to 32 units
# left 668 to 318 of its 1,458 late hops, for 12% less to 28% more hop length,
# and 16 units left 482 for 5% more. The first and last unit stay in place, so
# that both ends keep their scan ports. Each window is ordered between the
# present ends of its neighbours, and the sweep is repeated until no window
# changes.
set window_size 16
set sweep_limit 4

proc hop_figures {units} {
  global late_limit flop_gate
  set late 0
  set length 0.0
  set gate_changes 0
  set flops [concat {*}$units]
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    incr late [expr {[hop_skew $from $to] >= $late_limit}]
    incr gate_changes [expr {$flop_gate($from) ne $flop_gate($to)}]
    set length [expr {$length + [hop_length $from $to]}]
  }
  return [list [llength $flops] $late $length $gate_changes]
}

set orders [dict create]
foreach {chain units} $chains {
  set before [hop_figures $units]
  set inner [lrange $units 1 end-1]
  set window_count [expr {max(1, ([llength $inner] + $window_size / 2) / $window_size)}]
  set bounds {}
  for {set window 0} {$window <= $window_count} {incr window} {
    lappend bounds [expr {$window * [llength $inner] / $window_count}]
  }

  set sweeps 0
  while {$sweeps < $sweep_limit} {
    incr sweeps
    set changed 0
    for {set window 0} {$window < $window_count} {incr window} {
      set low  [lindex $bounds $window]
      set high [expr {[lindex $bounds $window+1] - 1}]
      set entry [lindex [concat [list [lindex $units 0]] $inner] $low end]
      set exit  [lindex [concat $inner [list [lindex $units end]]] $high+1 0]
      set present [lrange $inner $low $high]
      set ordered [order_window $entry $present $exit]
      if {$ordered ne $present} {
        set inner [lreplace $inner $low $high {*}$ordered]
        set changed 1
      }
    }
    if {!$changed} {
      break
    }
  }

  set units [concat [list [lindex $units 0]] $inner [list [lindex $units end]]]
  dict set orders $chain [concat {*}$units]
  lassign $before length late_before length_before gates_before
  lassign [hop_figures $units] length late_after length_after gates_after
  set domain $clock_of([$flop_inst([lindex $units 0 0]) getName])
  puts [format "scan_reorder: chain %2d %-8s %4d flops  late hops %4d -> %4d  gate changes %4d -> %4d  length %7.1f -> %7.1f um  %d sweeps" \
    $chain $domain $length $late_before $late_after $gates_before $gates_after $length_before $length_after $sweeps]
}

# ----------------------------------------------------------------------------
# Stitch in the new order
# ----------------------------------------------------------------------------

# A scan input may sit behind a buffer that repair added at placement. Such a
# buffer is removed once it drives nothing.
proc drop_if_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    return
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr ::dropped_buffers
  drop_if_unloaded $input
}

set dropped_buffers 0
set rewired 0
dict for {chain flops} $orders {
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    set source [[$flop_inst($from) findITerm QN] getNet]
    set scan_input [$flop_inst($to) findITerm SI]
    set old [$scan_input getNet]
    if {$old eq $source} {
      continue
    }
    $scan_input disconnect
    $scan_input connect $source
    drop_if_unloaded $old
    incr rewired
  }
}

dict for {chain flops} $orders {
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    if {[[$flop_inst($to) findITerm SI] getNet] ne [[$flop_inst($from) findITerm QN] getNet]} {
      utl::error FLW 953 "chain $chain: [$flop_inst($to) getName] is not fed by [$flop_inst($from) getName]"
    }
  }
}

# The placement's map stays as it was, for the checks of the placed database
set map_path $::env(REPORTS_DIR)/scan_chains_cts.txt
set map [open $map_path w]
dict for {chain flops} $orders {
  foreach flop $flops {
    puts $map "$chain [$flop_inst($flop) getName]"
  }
}
close $map

estimate_parasitics -placement
puts [format "scan_reorder: %d scan inputs moved, %d placement buffers removed, map %s, %.1f s" \
  $rewired $dropped_buffers $map_path [expr {([clock milliseconds] - $start_time) / 1000.0}]]

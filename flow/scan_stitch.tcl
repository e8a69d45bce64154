# ============================================================================
# scan_stitch.tcl          scan chains by clock domain and location
# ============================================================================

set block       [ord::get_db_block]
set chain_count $::env(QDEC_SCAN_CHAINS)

# ----------------------------------------------------------------------------
# Clock domain of every scan flop
# ----------------------------------------------------------------------------

# The root of a clock net is found back through clock gates and buffers
proc clock_root {net} {
  global root_of
  set key [$net getName]
  if {[info exists root_of($key)]} {
    return $root_of($key)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set input  "NULL"
      if {[string match ICG* $master]} {
        set input [$inst findITerm CLK]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set input [$inst findITerm A]
      }
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set root [clock_root [$input getNet]]
      }
    }
  }
  set root_of($key) $root
  return $root
}

set units [dict create]
set flop_total 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    utl::error FLW 930 "scan flop [$inst getName] has no clock"
  }
  set domain [clock_root $clock_net]
  if {$domain ni {core_clk link_clk}} {
    utl::error FLW 931 "scan flop [$inst getName] is clocked from '$domain'"
  }
  set flop($domain,[$inst getName]) $inst
  incr flop_total
}

# A synchronizer's first stage is followed in its chain by its own second stage,
# so that the first stage drives nothing but the second.
set paired {}
foreach key [array names flop] {
  lassign [split $key ,] domain name
  if {[regexp {^(.*_sync\.)first_stage(.*)$} $name -> prefix suffix]} {
    set second_name "${prefix}q$suffix"
    if {![info exists flop($domain,$second_name)]} {
      utl::error FLW 932 "no second stage $second_name for $name"
    }
    lappend paired $second_name
    dict lappend units $domain [list $flop($domain,$name) $flop($domain,$second_name)]
  }
}
foreach key [array names flop] {
  lassign [split $key ,] domain name
  if {[regexp {_sync\.first_stage} $name] || $name in $paired} {
    continue
  }
  dict lappend units $domain [list $flop($domain,$name)]
}

# ----------------------------------------------------------------------------
# Chains per domain
# ----------------------------------------------------------------------------

# The SDC times scan ports 0 to QDEC_LINK_SCAN_CHAINS - 1 on link_clk, so the split is a setting.
# It is checked here against the split that gives the shortest longest chain.
proc unit_size {units} {
  set size 0
  foreach unit $units {
    incr size [llength $unit]
  }
  return $size
}

set link_flops [unit_size [dict get $units link_clk]]
set core_flops [unit_size [dict get $units core_clk]]
set best_length $flop_total
set best_split  0
for {set link_chains 1} {$link_chains < $chain_count} {incr link_chains} {
  set longest [expr {max(($link_flops + $link_chains - 1) / $link_chains, \
                         ($core_flops + $chain_count - $link_chains - 1) / ($chain_count - $link_chains))}]
  if {$longest < $best_length} {
    set best_length $longest
    set best_split  $link_chains
  }
}
set chains_of(link_clk) $::env(QDEC_LINK_SCAN_CHAINS)
set chains_of(core_clk) [expr {$chain_count - $chains_of(link_clk)}]
if {$chains_of(link_clk) != $best_split} {
  utl::warn FLW 935 "$best_split link_clk chains would balance best, $chains_of(link_clk) are set"
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Each chain takes a band across the core. It runs east through the lower half of the
# band and back west through the upper half, so that both ends lie near the scan pins
# on the west edge.
proc unit_location {unit} {
  lassign [[lindex $unit 0] getLocation] x y
  return [list $x $y]
}

proc split_even {entries parts} {
  set size   [unit_size [lmap entry $entries {lindex $entry 2}]]
  set target [expr {double($size) / $parts}]
  set groups {}
  set group  {}
  set filled 0
  foreach entry $entries {
    lappend group $entry
    incr filled [llength [lindex $entry 2]]
    if {$filled >= ([llength $groups] + 1) * $target - 0.5 && [llength $groups] < $parts - 1} {
      lappend groups $group
      set group {}
    }
  }
  lappend groups $group
  return $groups
}

set chains {}
foreach domain {link_clk core_clk} {
  set located {}
  foreach unit [dict get $units $domain] {
    lappend located [list {*}[unit_location $unit] $unit]
  }
  foreach band [split_even [lsort -integer -index 1 $located] $chains_of($domain)] {
    lassign [split_even $band 2] lower upper
    set order [concat [lsort -integer -index 0 $lower] [lsort -integer -decreasing -index 0 $upper]]
    lappend chains [list $domain $order]
  }
}

if {[llength $chains] != $chain_count} {
  utl::error FLW 933 "[llength $chains] chains built, $chain_count expected"
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 934 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# The scan outputs leave the RTL tied low. Their tie cells go when the port is taken.
proc free_output {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach driver $drivers {
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    odb::dbNet_destroy $net
  }
}

set map [open $::env(QDEC_CHAIN_MAP) w]
set index 0
foreach chain $chains {
  lassign $chain domain members
  set previous [port_net $block "scan_in\[$index\]"]
  set length 0
  foreach member $members {
    foreach inst [lindex $member 2] {
      [$inst findITerm SI] connect $previous
      set previous [output_net $block $inst]
      puts $map "$index [$inst getName]"
      incr length
    }
  }
  free_output $block "scan_out\[$index\]"
  [$block findBTerm "scan_out\[$index\]"] connect $previous
  puts "scan_stitch: chain $index $domain $length flops"
  incr index
}
close $map

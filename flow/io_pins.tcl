# ============================================================================
# io_pins.tcl          port placement on the south and west edges
# ============================================================================

# Neighbour pin orders, west to east along the south edge. The readout aggregator lists
# agg_data[63:0] from bit 63, then agg_valid and agg_ready, and the Pauli-frame tracker lists
# pft_data[63:0], pft_valid and pft_ready the same way. Each pin faces the neighbour pin it joins.
set ingress_order {}
for {set bit 63} {$bit >= 0} {incr bit -1} {
  lappend ingress_order "ingress_data\[$bit\]"
}
lappend ingress_order ingress_valid ingress_ready

set egress_order {}
for {set bit 63} {$bit >= 0} {incr bit -1} {
  lappend egress_order "egress_data\[$bit\]"
}
lappend egress_order egress_valid egress_ready

set clock_order {core_clk core_rst_n link_clk link_rst_n}

# Test ports, listed south to north along the west edge
set test_order {test_mode scan_en}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend test_order "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set core  [$block getCoreArea]
set core_y0 [ord::dbu_to_microns [$core yMin]]

set south_layer M5
set west_layer  M4
set south_grid  [[$block findTrackGrid [[[ord::get_db] getTech] findLayer $south_layer]] getGridX]
set west_grid   [[$block findTrackGrid [[[ord::get_db] getTech] findLayer $west_layer]] getGridY]

# Nearest routing track of a pin's layer, in microns
proc track_near { grid position } {
  set target [ord::microns_to_dbu $position]
  set best [lindex $grid 0]
  foreach track $grid {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [ord::dbu_to_microns $best]
}

proc place_row { names layer grid edge start pitch } {
  set position $start
  foreach name $names {
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
      utl::error FLW 902 "port $name is not in the netlist"
    }
    if {$edge eq "south"} {
      place_pin -pin_name $name -layer $layer -location [list [track_near $grid $position] 0] \
        -pin_size {0.024 0.2} -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list 0 [track_near $grid $position]] \
        -pin_size {0.2 0.024} -force_to_die_boundary
    }
    set position [expr {$position + $pitch}]
  }
}

# ----------------------------------------------------------------------------
# South edge: ingress in the west half, egress in the east half, clocks between
# ----------------------------------------------------------------------------

set width        [expr {$die_x1 - $die_x0}]
set stream_pitch 1.152
set stream_span  [expr {([llength $ingress_order] - 1) * $stream_pitch}]
set center       [expr {$die_x0 + $width / 2.0}]

place_row $ingress_order $south_layer $south_grid south \
  [expr {$die_x0 + $width / 4.0 - $stream_span / 2.0}] $stream_pitch
place_row $egress_order $south_layer $south_grid south \
  [expr {$center + $width / 4.0 - $stream_span / 2.0}] $stream_pitch
place_row $clock_order $south_layer $south_grid south [expr {$center - 3.456}] 2.304

# ----------------------------------------------------------------------------
# West edge: test ports from the core's south-west corner upwards
# ----------------------------------------------------------------------------

place_row $test_order $west_layer $west_grid west [expr {$core_y0 + 1.0}] 0.576

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "io_pins: [$bterm getName] has no place"
    incr unplaced
  }
}
if {$unplaced > 0} {
  utl::error FLW 903 "$unplaced ports have no place"
}

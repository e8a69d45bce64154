# ============================================================================
# floorplan.tcl          frozen block outline and its derivation
# ============================================================================

set block      [ord::get_db_block]
set db         [ord::get_db]
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# Areas
set macro_area  0.0
set cell_area   0.0
set macro_count 0
set flop_count  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDFH* [$master getName]]} {
    incr flop_count
  }
}

# Near-square core at the starting utilization
set utilization [expr {$::env(QDEC_UTILIZATION) / 100.0}]
set core_needed [expr {($macro_area + $cell_area) / $utilization}]
set side        [expr {sqrt($core_needed)}]
set core_width  [expr {ceil($side / $site_width) * $site_width}]
set core_height [expr {ceil($side / (2 * $row_height)) * 2 * $row_height}]

# Margin for the pins and the grid's ends, on the site and row grid
set margin      [expr {8 * $row_height}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

# The frozen outline is used, so that a netlist change cannot move it
set derived_die  [format "0 0 %.3f %.3f" $die_width $die_height]
set derived_core [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA)  $::env(QDEC_DIE_AREA)
set ::env(CORE_AREA) $::env(QDEC_CORE_AREA)
unset -nocomplain ::env(CORE_UTILIZATION)

# Report
lassign $::env(QDEC_CORE_AREA) core_x0 core_y0 core_x1 core_y1
lassign $::env(QDEC_DIE_AREA) die_x0 die_y0 die_x1 die_y1
set frozen_core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set achieved [expr {100.0 * ($macro_area + $cell_area) / $frozen_core_area}]
set agreement "differs from"
if {$derived_die eq $::env(QDEC_DIE_AREA) && $derived_core eq $::env(QDEC_CORE_AREA)} {
  set agreement "equals"
}
set lines [list \
  [format "macros            %6d  %10.1f um2" $macro_count $macro_area] \
  [format "standard cells            %10.1f um2 (synthesized, scan flops in)" $cell_area] \
  [format "scan flops        %6d" $flop_count] \
  [format "derived core      %.3f x %.3f um = %.1f um2" $core_width $core_height [expr {$core_width * $core_height}]] \
  [format "derived die       %.3f x %.3f um" $die_width $die_height] \
  [format "frozen core       %.3f x %.3f um = %.1f um2" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $frozen_core_area] \
  [format "frozen die        %.3f x %.3f um = %.1f um2" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] \
    [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0)}]] \
  "outline           derivation $agreement the frozen outline" \
  [format "utilization       %.1f %% of the frozen core (target %s %%)" $achieved $::env(QDEC_UTILIZATION)]]
file mkdir $::env(REPORTS_DIR)
set report [open $::env(REPORTS_DIR)/outline.txt w]
foreach line $lines {
  puts "outline: $line"
  puts $report $line
}
close $report

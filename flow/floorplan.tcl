# ============================================================================
# floorplan.tcl          block outline from the synthesized area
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

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

# Report
set achieved [expr {100.0 * ($macro_area + $cell_area) / ($core_width * $core_height)}]
set lines [list \
  [format "macros            %6d  %10.1f um2" $macro_count $macro_area] \
  [format "standard cells            %10.1f um2 (synthesized, scan flops in)" $cell_area] \
  [format "scan flops        %6d" $flop_count] \
  [format "core              %.3f x %.3f um = %.1f um2" $core_width $core_height [expr {$core_width * $core_height}]] \
  [format "die               %.3f x %.3f um" $die_width $die_height] \
  [format "utilization       %.1f %% (target %s %%)" $achieved $::env(QDEC_UTILIZATION)]]
file mkdir $::env(REPORTS_DIR)
set report [open $::env(REPORTS_DIR)/outline.txt w]
foreach line $lines {
  puts "outline: $line"
  puts $report $line
}
close $report

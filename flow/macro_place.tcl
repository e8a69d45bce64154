# ============================================================================
# macro_place.tcl          table and register-file macros by data flow
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set ::core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]

set ::site_width 0.054
set ::row_pair   0.54
set gap        2.16
set halo       1.08

# ----------------------------------------------------------------------------
# Macros by role
# ----------------------------------------------------------------------------

# Role, master and instance name pattern; each role must match exactly the count given
set roles {
  schedule    fakeram7_64x256   {u_bp\..*g_schedule}  1
  message     fakeregfile_64x64 {u_bp\..*g_message}   4
  check_lists fakeram_256x128   {u_ssf\..*check_lists} 1
  masks       fakeram_256x128   {u_ssf\..*qubit_masks} 1
  check_gens  fakeram_256x128   {u_ssf\..*check_gens}  1
  gen_qubits  fakeram_256x64    {u_ssf\..*gen_qubits}  1
  scores      fakeram7_256x32   {u_ssf\..*scores}      1
}

set macros [dict create]
set claimed {}
foreach {role master pattern count} $roles {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
      lappend claimed $inst
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 910 "macro role $role: [llength $found] instances of $master match $pattern, $count expected"
  }
  set ordered {}
  foreach pair [lsort -dictionary -index 0 [lmap inst $found {list [$inst getName] $inst}]] {
    lappend ordered [lindex $pair 1]
  }
  dict set macros $role $ordered
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $claimed $inst] < 0} {
    utl::error FLW 911 "macro [$inst getName] has no role in the floorplan"
  }
}

proc size_of { inst } {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Lower-left corner on the site and row-pair grid; the pins of a mirrored macro stay on track
proc put { inst x y orientation } {
  set x [expr {round($x / $::site_width) * $::site_width}]
  set y [expr {floor(($y - $::core_y0) / $::row_pair) * $::row_pair + $::core_y0}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  lassign [size_of $inst] width height
  puts [format "macro_place: %-48s %-4s at %8.3f %8.3f  (%.2f x %.2f)" [$inst getName] $orientation $x $y $width $height]
  return $y
}

# ----------------------------------------------------------------------------
# West column: schedule RAM in the north-west corner, lane register files below,
# all mirrored so that their pins face the lanes
# ----------------------------------------------------------------------------

set schedule [lindex [dict get $macros schedule] 0]
lassign [size_of $schedule] width height
set top [put $schedule $core_x0 [expr {$core_y1 - $height}] MY]
set west_bottom $top

foreach inst [dict get $macros message] {
  lassign [size_of $inst] width height
  set top [put $inst $core_x0 [expr {$top - $gap - $height}] MY]
  set west_bottom $top
}

# ----------------------------------------------------------------------------
# Check lists and masks face each other across the candidate evaluator
# ----------------------------------------------------------------------------

set evaluator_width [expr {0.17 * $core_width}]
set check_lists [lindex [dict get $macros check_lists] 0]
lassign [size_of $check_lists] width height
set check_lists_x [expr {$core_x0 + 0.40 * $core_width}]
put $check_lists $check_lists_x [expr {$core_y1 - $height}] MY

set masks [lindex [dict get $macros masks] 0]
put $masks [expr {$check_lists_x + $width + $evaluator_width}] [expr {$core_y1 - $height}] R0

# ----------------------------------------------------------------------------
# East column: check-to-generator lists, generator qubits and scores, pins facing
# the argmax and flip sequencer
# ----------------------------------------------------------------------------

set top $core_y1
set east_bottom $top
foreach role {check_gens gen_qubits scores} {
  set inst [lindex [dict get $macros $role] 0]
  lassign [size_of $inst] width height
  if {$role eq "check_gens"} {
    set top [put $inst [expr {$core_x1 - $width}] [expr {$top - $height}] R0]
  } else {
    set top [put $inst [expr {$core_x1 - $width}] [expr {$top - $gap - $height}] R0]
  }
  set east_bottom $top
}

# ----------------------------------------------------------------------------
# Keep-outs and checks
# ----------------------------------------------------------------------------

foreach inst $claimed {
  set box [$inst getBBox]
  set keepout [ord::microns_to_dbu $halo]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $keepout, [$core xMin])}] [expr {max([$box yMin] - $keepout, [$core yMin])}] \
    [expr {min([$box xMax] + $keepout, [$core xMax])}] [expr {min([$box yMax] + $keepout, [$core yMax])}]
  if {[$inst getOrient] ni {R0 MY}} {
    utl::error FLW 912 "[$inst getName] is rotated ([$inst getOrient])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 913 "[$inst getName] lies outside the core"
  }
  foreach other $claimed {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 914 "[$inst getName] overlaps [$other getName]"
    }
  }
}

puts [format "macro_place: west column %.1f um of macros, south strip below it %.1f um" \
  [expr {$core_y1 - $west_bottom}] [expr {$west_bottom - $::core_y0}]]
puts [format "macro_place: east column %.1f um of macros, south strip below it %.1f um" \
  [expr {$core_y1 - $east_bottom}] [expr {$east_bottom - $::core_y0}]]

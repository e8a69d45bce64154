# ============================================================================
# rotate_macro.tcl          copy of a database with one macro in R90
# ============================================================================

read_db $::env(QDEC_SOURCE_ODB)
set block [ord::get_db_block]

set macro ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst isPlaced]} {
    set macro $inst
    break
  }
}
if {$macro eq ""} {
  puts "rotate_macro: no placed macro in $::env(QDEC_SOURCE_ODB)"
  exit 1
}

# A FIRM instance refuses a new orientation, and its status is lifted for the turn.
# The origin stays where it was, which may also break the keep-out around the macro.
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
$macro setOrient R90
$macro setPlacementStatus $status
puts "rotate_macro: [$macro getName] now in [$macro getOrient]"

file mkdir [file dirname $::env(QDEC_FAULT_ODB)]
write_db $::env(QDEC_FAULT_ODB)

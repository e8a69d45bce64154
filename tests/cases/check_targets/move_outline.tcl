# ============================================================================
# move_outline.tcl          copy of a database with a wider die
# ============================================================================

read_db $::env(QDEC_SOURCE_ODB)
set block [ord::get_db_block]

# One placement site more on the east side of the die, core untouched
set die  [$block getDieArea]
set step [expr {int([ord::microns_to_dbu 0.054])}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $step}] [$die yMax]]
puts "move_outline: die now [ord::dbu_to_microns [[$block getDieArea] dx]] um wide"

file mkdir [file dirname $::env(QDEC_FAULT_ODB)]
write_db $::env(QDEC_FAULT_ODB)

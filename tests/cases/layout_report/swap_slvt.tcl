# ============================================================================
# swap_slvt.tcl          copy of a database with 40% SLVT cells
# ============================================================================

set target_share 40.0

read_db $::env(QDEC_SOURCE_ODB)
set db    [ord::get_db]
set block [ord::get_db_block]

# Cells counted as the layout report counts them
set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}
      || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  lappend cells $inst
  incr slvt [string match *_SL [$master getName]]
}
set before [expr {100.0 * $slvt / [llength $cells]}]

# Each LVT or RVT cell takes the SLVT master of the same size and pins
set swapped 0
foreach inst $cells {
  if {100.0 * $slvt / [llength $cells] > $target_share} {
    break
  }
  set name [[$inst getMaster] getName]
  if {![regsub {_(L|R)$} $name _SL twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr slvt
    incr swapped
  }
}

set after [expr {100.0 * $slvt / [llength $cells]}]
puts [format "swap_slvt: %d cells swapped, SLVT share %.1f%% before, %.1f%% after" $swapped $before $after]
if {$after <= $target_share} {
  puts "swap_slvt: could not reach $target_share% SLVT in $::env(QDEC_SOURCE_ODB)"
  exit 1
}

file mkdir [file dirname $::env(QDEC_FAULT_ODB)]
write_db $::env(QDEC_FAULT_ODB)

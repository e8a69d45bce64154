# ============================================================================
# barred_master.tcl          copy of a database with a barred buffer
# ============================================================================

read_db $::env(QDEC_SOURCE_ODB)
set block [ord::get_db_block]

set barred [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
if {$barred eq "NULL"} {
  puts "barred_master: HB4xp67_ASAP7_75t_R is not in the libraries"
  exit 1
}

# The first plain buffer takes the hold buffer that repair must not use
set swapped ""
foreach inst [$block getInsts] {
  if {[string match BUFx2_ASAP7_75t_* [[$inst getMaster] getName]]} {
    set swapped $inst
    break
  }
}
if {$swapped eq ""} {
  puts "barred_master: no BUFx2 cell in $::env(QDEC_SOURCE_ODB)"
  exit 1
}
$swapped swapMaster $barred
puts "barred_master: [$swapped getName] now [[$swapped getMaster] getName]"

file mkdir [file dirname $::env(QDEC_FAULT_ODB)]
write_db $::env(QDEC_FAULT_ODB)

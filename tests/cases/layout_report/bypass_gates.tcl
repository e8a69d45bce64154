# ============================================================================
# bypass_gates.tcl          copy of a database with clock gates bypassed
# ============================================================================

set pattern [expr {[info exists ::env(QDEC_BYPASS)] ? $::env(QDEC_BYPASS) : "*"}]

read_db $::env(QDEC_SOURCE_ODB)
set block [ord::get_db_block]

# The loads of each gated clock move to the clock that feeds the gate
set bypassed 0
set moved    0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match $pattern [$inst getName]]} {
    continue
  }
  set source [[$inst findITerm CLK] getNet]
  set gated  [[$inst findITerm GCLK] getNet]
  if {$source eq "NULL" || $gated eq "NULL"} {
    continue
  }
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    $iterm disconnect
    $iterm connect $source
    incr moved
  }
  incr bypassed
}

puts "bypass_gates: $bypassed clock gates bypassed, $moved clock pins moved"
if {!$bypassed} {
  puts "bypass_gates: no clock gate matches $pattern in $::env(QDEC_SOURCE_ODB)"
  exit 1
}

file mkdir [file dirname $::env(QDEC_FAULT_ODB)]
write_db $::env(QDEC_FAULT_ODB)

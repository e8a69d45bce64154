# ============================================================================
# cross_domain_flop.tcl          one link_clk flop moved into a core_clk chain
# ============================================================================

read_db $::env(QDEC_SOURCE_ODB)
set block [ord::get_db_block]

# The scan input that a net reaches, through the hold buffers of a routed block
proc scan_successor {net} {
  set nets [list $net]
  for {set level 0} {$level < 64 && [llength $nets]} {incr level} {
    set onward {}
    foreach one $nets {
      foreach iterm [$one getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $iterm
        }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
          lappend onward [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $onward
  }
  error "no scan input after [$net getName]"
}

# Tenth flop of a chain and the scan input of the flop after it
proc chain_flop {block chain} {
  set scan_input [scan_successor [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  for {set step 1} {$step < 10} {incr step} {
    set scan_input [scan_successor [[[$scan_input getInst] findITerm QN] getNet]]
  }
  set flop [$scan_input getInst]
  return [list $flop [scan_successor [[$flop findITerm QN] getNet]]]
}

# The SDC puts chain 0 on link_clk and chain 2 on core_clk. The link_clk flop
# leaves chain 0 and is put into chain 2, behind that chain's tenth flop.
lassign [chain_flop $block 0] moved moved_next
lassign [chain_flop $block 2] host host_next
set moved_input [$moved findITerm SI]
set moved_feed  [$moved_input getNet]
set moved_out   [$moved_next getNet]
set host_out    [$host_next getNet]

$moved_input disconnect
$moved_next disconnect
$host_next disconnect
$moved_next connect $moved_feed
$moved_input connect $host_out
$host_next connect $moved_out
puts "cross_domain_flop: [$moved getName] moved from chain 0 to chain 2 after [$host getName]"

file mkdir [file dirname $::env(QDEC_FAULT_ODB)]
write_db $::env(QDEC_FAULT_ODB)

# ============================================================================
# scan_swap.tcl          functional flops to scan flops
# ============================================================================

# This runs as its own step on the synthesized database, before the floorplan reads
# the SDC, so that the constraints bind to the scan flops and not to the cells they replace.
read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  utl::error FLW 920 "no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# Swap
# SDFH has the pins of DFFHQN plus SI and SE, and the same QN = !D with SE low. The new flop
# takes the old one's name, so registers keep the names that synthesis gave them.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 921 "no scan flop for $master_name"
  }

  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}__unscanned"
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

# Check
set left 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left > 0} {
  utl::error FLW 922 "$left DFFHQN flops were not swapped"
}
if {$swapped == 0} {
  utl::error FLW 923 "no flop was swapped"
}
puts "scan_swap: $swapped flops swapped to SDFH"
foreach line $kept {
  puts "scan_swap: not a scan flop: $line"
}

write_db $::env(RESULTS_DIR)/1_synth.odb

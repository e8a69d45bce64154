# ============================================================================
# eco_edits.tcl      netlist edits of the conflict refusal
# ============================================================================

set block [ord::get_db_block]
foreach name {eco_refuse_keep eco_refuse_flag} {
  if {[$block findInst $name] ne "NULL"} {
    error "eco_edits: $name exists, the edits are already made"
  }
}
foreach name {eco_refuse_keep_n eco_refuse_error_conflict} {
  if {[$block findNet $name] ne "NULL"} {
    error "eco_edits: net $name exists, the edits are already made"
  }
}

# Procs share these as globals, because the flow may source this file inside a proc
set ::eco_edits [open $::env(QDEC_ECO_EDIT_REPORT) w]

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

# Synthesis names a register by its RTL name with escaped brackets and a
# suffix for the flip-flop kind (u_handoff.ho_error$_DFF_P_)
proc register_of {inst} {
  regsub {\$_.*$} [string map {\\ ""} [$inst getName]] ""
}

set ::eco_registers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm QN] ne "NULL"} {
    dict lappend ::eco_registers [register_of $inst] $inst
  }
}

proc register {name} {
  if {![dict exists $::eco_registers $name] || [llength [dict get $::eco_registers $name]] != 1} {
    error "eco_edits: no single register $name"
  }
  dict get $::eco_registers $name
}

proc output_net {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs [$iterm getNet]
    }
  }
  if {[llength $outputs] != 1} {
    error "eco_edits: [$inst getName] has [llength $outputs] outputs"
  }
  lindex $outputs 0
}

proc loads {net} {
  set inputs {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc input_names {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      lappend names [$mterm getName]
    }
  }
  lsort $names
}

# Truth table of a one-output cell from its Liberty function, row i setting
# input k (sorted by name) to bit k of i. Empty for registers, macros and
# cells without a function.
proc truth_table {master} {
  set name [$master getName]
  if {[info exists ::eco_truth_tables($name)]} {
    return $::eco_truth_tables($name)
  }
  set ::eco_truth_tables($name) {}
  set cell [sta::find_liberty_cell $name]
  if {$cell in {"" NULL}} {
    return {}
  }
  set functions {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port function] ne ""} {
      lappend functions [$port function]
    }
  }
  set inputs [input_names $master]
  if {[llength $functions] != 1 || [llength $inputs] == 0} {
    return {}
  }
  set function [lindex $functions 0]
  foreach word [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function] {
    if {$word ni $inputs} {
      return {}
    }
  }
  set expression [string map {+ || * && | || & &&} \
    [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$value(&)}]]
  set table {}
  for {set row 0} {$row < (1 << [llength $inputs])} {incr row} {
    set position 0
    foreach input $inputs {
      set value($input) [expr {($row >> $position) & 1}]
      incr position
    }
    lappend table [expr "($expression) ? 1 : 0"]
  }
  set ::eco_truth_tables($name) $table
}

# True if the cell computes the named symmetric function of all its inputs
proc gate_is {inst kind} {
  set count [llength [input_names [$inst getMaster]]]
  if {$kind in {buf inv} && $count != 1} {
    return 0
  }
  set expected {}
  for {set row 0} {$row < (1 << $count)} {incr row} {
    set all  [expr {$row == (1 << $count) - 1}]
    set none [expr {$row == 0}]
    switch -- $kind {
      buf  { lappend expected $row }
      inv  { lappend expected [expr {!$row}] }
      and  { lappend expected $all }
      nand { lappend expected [expr {!$all}] }
      or   { lappend expected [expr {!$none}] }
      nor  { lappend expected $none }
    }
  }
  expr {[truth_table [$inst getMaster]] eq $expected}
}

# Input pins reached from a net through buffers
proc through_buffers {net} {
  set reached {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[gate_is $inst buf]} {
      lappend reached {*}[through_buffers [output_net $inst]]
    } else {
      lappend reached $iterm
    }
  }
  return $reached
}

proc place_beside {inst load} {
  $inst setLocation {*}[[$load getInst] getLocation]
  $inst setOrient [[$load getInst] getOrient]
  $inst setPlacementStatus PLACED
}

proc check_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco_edits: no master $name"
  }
  if {[info exists ::env(DONT_USE_CELLS)]} {
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        error "eco_edits: $name is on the don't-use list"
      }
    }
  }
  return $master
}

proc report_edit {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  set block [$inst getBlock]
  set units [$block getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  puts $::eco_edits [format "added    %-20s %-22s %s  at %.3f %.3f um" [$inst getName] \
    [[$inst getMaster] getName] [join $pins " "] [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

proc rewire {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  puts $::eco_edits [format "rewired  %-20s %-22s %s from %s to %s" [[$iterm getInst] getName] \
    [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName] [$old getName] [$net getName]]
}

set ho_error     [register u_handoff.ho_error]
set ho_conflict  [register u_handoff.ho_conflict]
set error        [register u_ssf.u_sequencer.error]
set conflict     [register u_ssf.u_sequencer.conflict]
set converged    [register u_ssf.u_sequencer.bp_converged]
set ho_error_n    [[$ho_error findITerm QN] getNet]
set ho_conflict_n [[$ho_conflict findITerm QN] getNet]
set error_n       [[$error findITerm QN] getNet]
set conflict_n    [[$conflict findITerm QN] getNet]

# ----------------------------------------------------------------------------
# Loaded correction, syndrome and iteration count
# ----------------------------------------------------------------------------

# Synthesis shares one term among the loaded correction, syndrome and
# iteration count, the OR of the reset and NAND(!ho_error, accept), which is
# !load_kept whenever they load. The error register reads the NAND too, so
# the kept term gets a NAND3 of its own with !ho_conflict added.
set nands {}
foreach iterm [loads $ho_error_n] {
  if {[gate_is [$iterm getInst] nand]} {
    lappend nands [$iterm getInst]
  }
}
if {[llength $nands] != 1} {
  error "eco_edits: ho_error drives [llength $nands] NAND gates, 1 expected"
}
set nand [lindex $nands 0]
if {[llength [input_names [$nand getMaster]]] != 2} {
  error "eco_edits: [$nand getName] is not a NAND2"
}
foreach iterm [$nand getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne $ho_error_n} {
    set accept [$iterm getNet]
  }
}
set nand_out [output_net $nand]

set error_term ""
set kept_gate  ""
foreach iterm [loads $nand_out] {
  set inst [$iterm getInst]
  if {[output_net $inst] eq [[$error findITerm D] getNet]} {
    set error_term $iterm
  } elseif {[gate_is $inst or] && [llength [input_names [$inst getMaster]]] == 2} {
    set kept_gate $iterm
  } else {
    error "eco_edits: [$nand getName] drives [$inst getName], neither the error register's term nor an OR2"
  }
}
if {$error_term eq "" || $kept_gate eq "" || [llength [loads $nand_out]] != 2} {
  error "eco_edits: [$nand getName] does not drive exactly the error register's term and one OR2"
}

# Every register behind the kept term must be one that the patch changes
set reached {}
foreach iterm [through_buffers [output_net [$kept_gate getInst]]] {
  set gate [$iterm getInst]
  if {[$gate findITerm QN] ne "NULL"} {
    error "eco_edits: kept term reaches register [register_of $gate] straight"
  }
  foreach target [through_buffers [output_net $gate]] {
    set name [register_of [$target getInst]]
    if {[[$target getMTerm] getName] ne "D"} {
      error "eco_edits: kept term reaches [[$target getInst] getName] pin [[$target getMTerm] getName]"
    }
    switch -regexp -- $name {
      {^u_ssf\.u_sequencer\.g_correction\[\d+\]\.group_n\[\d+\]$} { dict set reached $name correction }
      {^u_ssf\.u_sequencer\.syndrome_n\[\d+\]$}                      { dict set reached $name syndrome }
      {^u_ssf\.u_sequencer\.iterations\[\d\]$}                        { dict set reached $name iterations }
      default { error "eco_edits: kept term reaches register $name" }
    }
  }
}
set found [dict create correction 0 syndrome 0 iterations 0]
foreach family [dict values $reached] {
  dict incr found $family
}
if {$found ne [dict create correction 400 syndrome 192 iterations 4]} {
  error "eco_edits: kept term reaches $found, 400 correction, 192 syndrome and 4 iteration registers expected"
}
puts $::eco_edits "kept term [[$kept_gate getInst] getName] reaches [join $found { }]"

set keep [odb::dbInst_create $block [check_master NAND3x1_ASAP7_75t_R] eco_refuse_keep]
set keep_n [odb::dbNet_create $block eco_refuse_keep_n]
[$keep findITerm A] connect $ho_error_n
[$keep findITerm B] connect $ho_conflict_n
[$keep findITerm C] connect $accept
[$keep findITerm Y] connect $keep_n
place_beside $keep $kept_gate
report_edit $keep
rewire $kept_gate $keep_n

# ----------------------------------------------------------------------------
# Convergence flag
# ----------------------------------------------------------------------------

# The error flag enters the flag's next state once, through an OR gate of the
# START term (error, not START, syndrome not clear). There error becomes
# error | conflict, a NAND2 of the two inverted outputs.
set cone {}
set frontier [list [[$converged findITerm D] getNet]]
for {set level 0} {$level < 4} {incr level} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || [$inst findITerm QN] ne "NULL"} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend cone $input
          lappend next [$input getNet]
        }
      }
    }
  }
  set frontier $next
}

set error_inputs {}
foreach iterm [lsort -unique $cone] {
  set driver [$iterm getNet]
  if {$driver eq $conflict_n} {
    error "eco_edits: the convergence flag already reads the conflict flag"
  }
  if {$driver eq $error_n && ![gate_is [$iterm getInst] inv]} {
    error "eco_edits: [[$iterm getInst] getName] reads the error register's inverted output straight"
  }
  foreach source [$driver getITerms] {
    set inst [$source getInst]
    if {[$source isOutputSignal] && [$inst findITerm QN] eq "NULL" && [gate_is $inst inv]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] eq $error_n} {
          lappend error_inputs $iterm
        }
      }
    }
  }
}
if {[llength $error_inputs] != 1} {
  error "eco_edits: the convergence flag reads error [llength $error_inputs] times, once expected"
}
set start_term [lindex $error_inputs 0]
if {![gate_is [$start_term getInst] or]} {
  error "eco_edits: error enters the convergence flag through [[$start_term getInst] getName], not an OR gate"
}

set net [output_net [$start_term getInst]]
for {set level 0} {$net ne [[$converged findITerm D] getNet]} {incr level} {
  if {[llength [loads $net]] != 1 || $level > 4} {
    error "eco_edits: [$net getName] between the OR gate and the convergence flag has other loads"
  }
  set net [output_net [[lindex [loads $net] 0] getInst]]
}

set flag [odb::dbInst_create $block [check_master NAND2x1_ASAP7_75t_R] eco_refuse_flag]
set flag_net [odb::dbNet_create $block eco_refuse_error_conflict]
[$flag findITerm A] connect $error_n
[$flag findITerm B] connect $conflict_n
[$flag findITerm Y] connect $flag_net
place_beside $flag $start_term
report_edit $flag
rewire $start_term $flag_net

close $::eco_edits

# ============================================================================
# hold_classes.tcl          hold buffers of a routed database by path class
# ============================================================================

set usage "usage: QDEC_HOLD_ODB=6_final.odb QDEC_HOLD_REPORT=hold_classes.txt\
 make -C \$FLOW_HOME DESIGN_CONFIG=flow/config.mk ... RUN_SCRIPT=hold_classes.tcl run"

foreach name {QDEC_HOLD_ODB QDEC_HOLD_REPORT} {
  if {![info exists env($name)] || $env($name) eq ""} {
    puts "hold_classes: $name is not set. $usage"
    exit 1
  }
}
if {![file readable $env(QDEC_HOLD_ODB)]} {
  puts "hold_classes: $env(QDEC_HOLD_ODB) can't be read"
  exit 1
}

set hold_names       {^hold}
set hold_masters     {^HB\d}
set register_masters {^(SDF|DFF|ASYNC_DFF)}
set gate_masters     {^ICG}
set physical_types   {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}
set physical_names   {^(TAPCELL|FILLER|DECAP)}

read_db $env(QDEC_HOLD_ODB)
set block [ord::get_db_block]
set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

file mkdir [file dirname $env(QDEC_HOLD_REPORT)]
set report [open $env(QDEC_HOLD_REPORT) w]

proc note {text} {
  puts $text
  puts $::report $text
}

proc area {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / $::units / $::units}]
}

# ----------------------------------------------------------------------------
# Cells of the block
# ----------------------------------------------------------------------------

set hold_buffers {}
set odd_names    {}
set unnamed      [dict create]
set hold_cells   [dict create]
set registers    0
set cell_area    0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell   [$master getName]
  if {[$master isBlock] || [$master getType] in $physical_types || [regexp $physical_names $cell]} {
    continue
  }
  set cell_area [expr {$cell_area + [area $inst]}]
  incr registers [regexp $register_masters $cell]
  if {[regexp $hold_names [$inst getName]]} {
    set inputs  [llength [lsearch -all [lmap iterm [$inst getITerms] {$iterm isInputSignal}] 1]]
    set outputs [llength [lsearch -all [lmap iterm [$inst getITerms] {$iterm isOutputSignal}] 1]]
    if {$inputs != 1 || $outputs != 1} {
      lappend odd_names "[$inst getName] ($cell)"
    }
    lappend hold_buffers $inst
    dict incr hold_cells $cell
  } elseif {[regexp $hold_masters $cell]} {
    dict incr unnamed $cell
  }
}

# The repair names every buffer it inserts hold<N>, so a hold-named cell of
# another kind means the names no longer tell the hold buffers
if {[llength $odd_names]} {
  note "hold_classes: [llength $odd_names] cells named hold* are not buffers: [join [lrange $odd_names 0 4] {, }]"
  close $report
  exit 1
}
if {![llength $hold_buffers]} {
  note "hold_classes: no hold buffer in $env(QDEC_HOLD_ODB)"
  close $report
  exit 1
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_hold {inst} {
  return [regexp $::hold_names [$inst getName]]
}

# ----------------------------------------------------------------------------
# Clock domain of a register or macro
# ----------------------------------------------------------------------------

# The clock port is found back through clock buffers, inverters and gates
proc clock_root {net} {
  set key [$net getName]
  if {[info exists ::root_of($key)]} {
    return $::root_of($key)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  set iterm [driver $net]
  if {$root eq "" && $iterm ne "NULL"} {
    set inst [$iterm getInst]
    if {[regexp $::gate_masters [[$inst getMaster] getName]]} {
      set input [$inst findITerm CLK]
    } else {
      set input [$inst findITerm A]
    }
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set root [clock_root [$input getNet]]
    }
  }
  set ::root_of($key) $root
  return $root
}

proc domain {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string equal -nocase [[$iterm getMTerm] getName] clk]} {
      if {[$iterm getNet] ne "NULL"} {
        return [clock_root [$iterm getNet]]
      }
    }
  }
  return ""
}

proc is_register {inst} {
  set cell [[$inst getMaster] getName]
  return [expr {[regexp $::register_masters $cell] || [regexp $::gate_masters $cell]}]
}

# ----------------------------------------------------------------------------
# Cones through combinational cells
# ----------------------------------------------------------------------------

# A fan-out cone is a dict of the kinds of pin reached (SI, D, macro, port) and
# their clock domains. Nets are memoized, and a net met again on its own path
# adds nothing, so loops end.
proc merge {cone other} {
  dict for {key values} $other {
    dict set cone $key [lsort -unique [concat [dict get $cone $key] $values]]
  }
  return $cone
}

proc fanout {net} {
  set key [$net getName]
  if {[info exists ::fanout_of($key)]} {
    return $::fanout_of($key)
  }
  set ::fanout_of($key) {kinds {} domains {}}
  set cone {kinds {} domains {}}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      dict lappend cone kinds port
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set cone [merge $cone [list kinds macro domains [domain $inst]]]
    } elseif {[is_register $inst]} {
      set kind [expr {[[$iterm getMTerm] getName] eq "SI" ? "SI" : "D"}]
      set cone [merge $cone [list kinds $kind domains [domain $inst]]]
    } else {
      foreach output [output_nets $inst] {
        set cone [merge $cone [fanout $output]]
      }
    }
  }
  set cone [merge $cone {kinds {} domains {}}]
  set ::fanout_of($key) $cone
  return $cone
}

# Clock domains of the registers and macros that launch onto a net
proc fanin {net} {
  set key [$net getName]
  if {[info exists ::fanin_of($key)]} {
    return $::fanin_of($key)
  }
  set ::fanin_of($key) {}
  set domains {}
  set iterm [driver $net]
  if {$iterm ne "NULL"} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [is_register $inst]} {
      lappend domains [domain $inst]
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend domains {*}[fanin [$input getNet]]
        }
      }
    }
  }
  set ::fanin_of($key) [lsort -unique $domains]
  return $::fanin_of($key)
}

# Driver of a net back through buffers and inverters: an input port by its
# name without the bit index, or register, macro or logic
proc source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [regsub {\[\d+\]$} [$bterm getName] ""]
      }
    }
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      return logic
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return macro
    }
    if {[is_register $inst]} {
      return register
    }
    set inputs [lsearch -all -inline -not [lmap input [$inst getITerms] {
      expr {[$input isInputSignal] ? $input : ""}}] {}]
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
      return logic
    }
    set net [[lindex $inputs 0] getNet]
  }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# A chain starts at a hold buffer that no hold buffer drives and holds every
# hold buffer below it. A net that feeds two hold buffers starts two chains.
proc chain_head {inst} {
  while {[set net [input_net $inst]] ne "NULL" && [set iterm [driver $net]] ne "NULL"
         && [is_hold [$iterm getInst]]} {
    set inst [$iterm getInst]
  }
  return $inst
}

set chains [dict create]
foreach inst $hold_buffers {
  dict lappend chains [[chain_head $inst] getName] $inst
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# Class and label tag of a chain, first matching rule. A chain that reaches
# both D and macro pins counts as functional.
proc chain_class {head} {
  set root [input_net $head]
  if {$root eq "NULL"} {
    return {other ""}
  }
  set below {kinds {} domains {}}
  foreach output [output_nets $head] {
    set below [merge $below [fanout $output]]
  }
  set kinds   [dict get $below kinds]
  set capture [dict get $below domains]
  set from    [source $root]
  if {$kinds eq "SI" && $from eq "scan_in"} {
    return {scan_in ""}
  }
  if {$kinds eq "SI" && $from eq "register"} {
    return {scan ""}
  }
  if {"SI" in $kinds && $from eq "register"} {
    return {scan_shared ""}
  }
  if {[llength [lsort -unique [concat [fanin $root] $capture]]] > 1} {
    return {crossing ""}
  }
  if {"port" in $kinds} {
    return {output ""}
  }
  if {"D" in $kinds && $from ni {register macro logic}} {
    return [list input $from]
  }
  if {"D" in $kinds} {
    return [list functional $capture]
  }
  if {$kinds eq "macro"} {
    return {macro ""}
  }
  return {other ""}
}

set classes {
  scan        "Scan shift, flip-flop output to a neighbour's SI"
  scan_shared "Scan shift on an output that also feeds logic"
  macro       "Macro input pins"
  functional  "Functional paths to D pins"
  input       "Input ports to flip-flops"
  scan_in     "scan_in ports to the first SI of a chain"
  crossing    "Clock domain crossings"
  output      "Output ports"
  other       "Other"
}
foreach {class label} $classes {
  set buffers($class) 0
  set count($class)   0
  set size($class)    0.0
  set tags($class)    {}
}

dict for {head insts} $chains {
  lassign [chain_class [$block findInst $head]] class tag
  lappend tags($class) {*}$tag
  incr count($class)
  incr buffers($class) [llength $insts]
  foreach inst $insts {
    set size($class) [expr {$size($class) + [area $inst]}]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set total [llength $hold_buffers]
set total_area 0.0
foreach inst $hold_buffers {
  set total_area [expr {$total_area + [area $inst]}]
}

note "hold_classes: $env(QDEC_HOLD_ODB)"
note ""
note [format "Hold buffers %d, %.1f um2, %.1f%% of %.1f um2 of standard cells" \
  $total $total_area [expr {100.0 * $total_area / $cell_area}] $cell_area]
note [format "Registers    %d" $registers]
note [format "Chains       %d" [dict size $chains]]
note ""
note [format "%-56s %8s %7s %7s %9s" Class Buffers Chains Share "Area um2"]
foreach {class label} $classes {
  if {$class eq "other" && !$count(other)} {
    continue
  }
  set tag [lsort -unique $tags($class)]
  if {[llength $tag]} {
    append label " ([join $tag {, }])"
  }
  note [format "%-56s %8d %7d %6.1f%% %9.1f" $label $buffers($class) $count($class) \
    [expr {100.0 * $buffers($class) / $total}] $size($class)]
}
note [format "%-56s %8d %7d %6.1f%% %9.1f" total $total [dict size $chains] 100.0 $total_area]

# ----------------------------------------------------------------------------
# Names and masters
# ----------------------------------------------------------------------------

# The repair numbers its buffers on from the highest name already in the
# database, so the numbers rise with the flow's steps. Two passes can follow
# each other without a gap, so one run can hold more than one step.
set numbers {}
foreach inst $hold_buffers {
  if {[regexp {^hold(\d+)$} [$inst getName] -> number]} {
    lappend numbers $number
  }
}
set runs {}
foreach number [lsort -integer $numbers] {
  if {[llength $runs] && $number == [lindex $runs end 1] + 1} {
    lset runs end 1 $number
  } else {
    lappend runs [list $number $number]
  }
}

note ""
note "Runs of consecutive hold numbers, first inserted first"
foreach run [lrange $runs 0 9] {
  lassign $run first last
  note [format "  hold%-8d to hold%-8d %8d" $first $last [expr {$last - $first + 1}]]
}
if {[llength $runs] > 10} {
  note "  and [expr {[llength $runs] - 10}] more runs"
}
if {[llength $numbers] < $total} {
  note "  [expr {$total - [llength $numbers]}] hold buffers are named without a plain number"
}

note ""
note "Masters of the hold buffers"
dict for {cell number} $hold_cells {
  note [format "  %-28s %8d" $cell $number]
}
note "Cells of hold buffer masters not named hold"
if {![dict size $unnamed]} {
  note "  none"
}
dict for {cell number} $unnamed {
  note [format "  %-28s %8d" $cell $number]
}
close $report

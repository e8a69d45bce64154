# ============================================================================
# eco_affected.tcl          endpoints behind the nets an ECO changed
# ============================================================================

set usage "usage: QDEC_AFFECTED_START=base.odb QDEC_AFFECTED_ODB=eco.odb QDEC_AFFECTED_OUT=affected.txt\
 make -C \$FLOW_HOME DESIGN_CONFIG=flow/config.mk ... RUN_SCRIPT=eco_affected.tcl run"

foreach name {QDEC_AFFECTED_START QDEC_AFFECTED_ODB QDEC_AFFECTED_OUT} {
  if {![info exists env($name)] || $env($name) eq ""} {
    puts "eco_affected: $name is not set. $usage"
    exit 1
  }
}
foreach name {QDEC_AFFECTED_START QDEC_AFFECTED_ODB} {
  if {![file readable $env($name)]} {
    puts "eco_affected: $env($name) can't be read"
    exit 1
  }
}

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Length and segment count of each signal wire, and the pins of each net
proc net_marks {block} {
  set marks [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set wire [$net getWire]
    set shape [expr {$wire eq "NULL" ? "none" : "[$wire length] [$wire count]"}]
    dict set marks [$net getName] [list $shape [lsort $pins]]
  }
  return $marks
}

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $env(QDEC_AFFECTED_START)
set start_marks [net_marks [[$start_db getChip] getBlock]]
odb::dbDatabase_destroy $start_db

read_db $env(QDEC_AFFECTED_ODB)
set block [ord::get_db_block]
set marks [net_marks $block]

# Nets whose wire or pins differ from the start
set changed {}
dict for {name mark} $marks {
  if {![dict exists $start_marks $name] || [dict get $start_marks $name] ne $mark} {
    lappend changed $name
  }
}
if {[llength $changed] == 0} {
  puts "eco_affected: no net differs from the start database"
  exit 1
}

# Clock nets are never rerouted by the ECO stage, so a changed one stops the
# count, because its registers would be missed below
set drivers {}
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getSigType] eq "CLOCK"} {
    puts "eco_affected: clock net $name changed"
    exit 1
  }
  set pins [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet -of_objects [get_nets $name] -filter "direction == input"]
  }
  if {[llength $pins] == 0} {
    puts "eco_affected: net $name has no driver"
    exit 1
  }
  lappend drivers {*}$pins
}

set endpoints [get_fanout -from $drivers -endpoints_only -flat]

set out [open $env(QDEC_AFFECTED_OUT) w]
puts $out "# nets changed [llength $changed]"
foreach name [lsort $changed] {
  puts $out "net $name"
}
foreach pin $endpoints {
  puts $out "endpoint [string map {\\ {}} [get_full_name $pin]]"
}
close $out
puts "eco_affected: [llength $changed] nets changed, [llength $endpoints] endpoints behind them"

# ============================================================================
# hold_step.tcl          hold and net RC, estimated against extracted
# ============================================================================

# Runs through the flow's run target on a routed database. The same netlist is
# timed twice at each corner, first with global-route estimates and then with
# extracted parasitics, and every hold endpoint and signal net is written out.

set usage "usage: QDEC_STEP_ODB=routed.odb QDEC_STEP_SDC=routed.sdc QDEC_STEP_OUT=folder \[QDEC_STEP_SPEF=extracted.spef\]"
foreach name {QDEC_STEP_ODB QDEC_STEP_SDC QDEC_STEP_OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set. $usage"
  }
}
set out_dir $::env(QDEC_STEP_OUT)
file mkdir $out_dir

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(UTILS_DIR)/write_net_rc.tcl

read_db $::env(QDEC_STEP_ODB)
read_sdc $::env(QDEC_STEP_SDC)
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# ----------------------------------------------------------------------------
# Hold endpoints of one parasitic view, with 100 ps of slack or less
# ----------------------------------------------------------------------------

# One line an endpoint at its worst hold path: slack, launch clock arrival at
# the start point, data arrival and required time at the endpoint (the capture
# clock arrival with the hold time and uncertainty), all in ps, and whether a
# hold buffer lies on the path.
proc write_hold {file_name corner} {
  set channel [open $file_name w]
  puts $channel "endpoint slack launch_clock data_arrival required repaired"
  set path_ends [find_timing_paths -path_delay min -scenes $corner -group_path_count 200000 \
                   -endpoint_path_count 1 -slack_max 100]
  foreach path_end $path_ends {
    set points [get_property $path_end points]
    set repaired 0
    foreach point $points {
      if {[string match hold*/* [get_full_name [get_property $point pin]]]} {
        set repaired 1
        break
      }
    }
    set slack [get_property $path_end slack]
    set arrival [get_property [lindex $points end] arrival]
    puts $channel [format "%s %.2f %.2f %.2f %.2f %d" [get_full_name [get_property $path_end endpoint]] \
      $slack [get_property [lindex $points 0] arrival] $arrival [expr {$arrival - $slack}] $repaired]
  }
  close $channel
  puts "hold_step: [llength $path_ends] endpoints of $corner written to $file_name"
}

# ----------------------------------------------------------------------------
# Global-route estimate
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
source $::env(QDEC_FLOW)/grt_layers.tcl
global_route -congestion_iterations 30
estimate_parasitics -global_routing
record_wire_rc grt
foreach corner {slow fast} {
  write_hold $out_dir/hold_estimate_$corner.txt $corner
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

if {[env_var_exists_and_non_empty QDEC_STEP_SPEF]} {
  set spef $::env(QDEC_STEP_SPEF)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $out_dir/extracted.spef
  write_spef $spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
record_wire_rc rcx
foreach corner {slow fast} {
  write_hold $out_dir/hold_extracted_$corner.txt $corner
}

write_rc_csv $out_dir/net_rc.csv

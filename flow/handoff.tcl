# ============================================================================
# handoff.tcl          timing models, constraints and abstract of the block
# ============================================================================

# The constraints are evaluated at the top level, so these names must stay
# clear of the variables that qdec.sdc sets
set handoff_corner $env(QDEC_HANDOFF_CORNER)
set handoff_mode   $env(QDEC_HANDOFF_MODE)
set handoff_dir    $env(QDEC_HANDOFF_DIR)
set handoff_work   $env(QDEC_HANDOFF_WORK)
set handoff_target $env(QDEC_HANDOFF_TARGET)

if {$handoff_mode ni {func shift}} {
  error "QDEC_HANDOFF_MODE is $handoff_mode, not func or shift"
}
file mkdir $handoff_work

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------

# Each corner is written in a session of its own. With several corners loaded,
# the fast model takes the slow clock-to-output and hides hold at the top.
set kit_corners {SS WC TT TC FF BC}
if {![dict exists $kit_corners $handoff_corner]} {
  error "QDEC_HANDOFF_CORNER is $handoff_corner, not one of SS, TT or FF"
}
set kit_corner [dict get $kit_corners $handoff_corner]

suppress_message STA 1212
foreach lib_file $env(${kit_corner}_NLDM_LIB_FILES) {
  read_liberty $lib_file
}

# The macros have a typical view only, which serves every corner
foreach lib_file $env(ADDITIONAL_LIBS) {
  read_liberty $lib_file
}

# ----------------------------------------------------------------------------
# Routed block and parasitics
# ----------------------------------------------------------------------------

read_db $env(RESULTS_DIR)/6_final.odb

# The kit's extraction rules have a single corner, so the one extracted SPEF
# serves SS, TT and FF alike
read_spef $env(RESULTS_DIR)/6_final.spef

set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_block] getDefUnits]
set die_area [expr {double([$die dx]) * [$die dy] / $micron / $micron}]

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------

set clock_tree_built 1
source $env(QDEC_FLOW)/constraints/$handoff_mode.sdc

# write_timing_model adds the driving cell of a clock port to every arc of the
# model, so the port constraints are read with the clock ports undriven.
set sdc_file $env(QDEC_FLOW)/constraints/qdec.sdc
set channel [open $sdc_file]
set constraints [read $channel]
close $channel
if {![regexp {\n(set_driving_cell [^\n]*\[all_inputs\])\n} $constraints -> port_drivers]} {
  error "$sdc_file has no set_driving_cell on \[all_inputs\] to take off the clock ports"
}
regsub {(\nset_driving_cell [^\n]*)\[all_inputs\]\n} $constraints "\\1\[all_inputs -no_clocks\]\n" constraints
set derates [regexp -all -inline -line {^set_timing_derate .*$} $constraints]
if {[llength $derates] == 0} {
  error "$sdc_file sets no timing derate"
}
eval $constraints

# A load set by the constraints is timed wrongly until the SPEF is read again
read_spef $env(RESULTS_DIR)/6_final.spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The functional model also serves the scan shift. A shift-mode model would have
# no arcs at scan ports 0, 1 and 15, because with scan_en high the kit's ICG
# disables its rising CLK to GCLK arc and the registers behind clock gates get
# no capture edge.
if {$handoff_mode eq "func"} {
  set model qdec_$handoff_corner

  # The chip applies its own derates to the model, so the block's are taken off
  unset_timing_derate

  # The model must come before any other timing. The reduced parasitics keep the
  # port loads once timed, and write_timing_model would count them twice.
  write_timing_model -library_name $model -cell_name qdec $handoff_work/$model.lib
  exec $env(QDEC_PYTHON) $env(QDEC_FLOW)/liberty_view.py $handoff_work/$model.lib $handoff_dir/$model.lib \
    --area $die_area --comment "qdec at $handoff_corner, written by make $handoff_target"

  # --------------------------------------------------------------------------
  # Early model
  # --------------------------------------------------------------------------

  # The late model holds the latest clock-to-output only, and the early model
  # moves each of its tables to the block's earliest arrival. Both arrivals are
  # taken at zero port load, as the model was written. The reduced parasitics
  # still hold no port load from the model, so the SPEF is not read again here.
  set loads [regexp -all -inline -line {^set_load .*$} $constraints]
  if {[llength $loads] == 0} {
    error "$sdc_file sets no port load"
  }
  set_load 0 [all_outputs]
  source $env(QDEC_FLOW)/model_compare.tcl
  write_output_arrivals $handoff_work/${model}_arrivals.txt
  puts [exec $env(QDEC_PYTHON) $env(QDEC_FLOW)/early_model.py $handoff_dir/$model.lib \
    $handoff_work/${model}_arrivals.txt $handoff_dir/${model}_early.lib \
    --comment "qdec at $handoff_corner, earliest clock-to-output, written by make $handoff_target"]

  # Port timing of the block itself, with the loads back
  foreach load $loads {
    eval $load
  }
  read_spef $env(RESULTS_DIR)/6_final.spef
  write_port_timing $compare_ports $handoff_work/${model}_block.txt

  # Derates back for the constraint view
  foreach derate $derates {
    eval $derate
  }
}

# Back to the constraints as signed off, with every input driven
eval $port_drivers

# ----------------------------------------------------------------------------
# Constraints and netlist of the sign-off
# ----------------------------------------------------------------------------

if {$handoff_corner eq "SS"} {
  set sdc_name qdec_$handoff_mode.sdc
  write_sdc -no_timestamp $handoff_work/$sdc_name
  set channel [open $handoff_work/$sdc_name]
  set written [read $channel]
  close $channel
  set channel [open $handoff_dir/$sdc_name w]
  puts $channel "# Generated by make $handoff_target from the $handoff_mode mode constraints on the routed block."
  puts $channel "# Times in ps, capacitances in fF."
  puts -nonewline $channel $written
  close $channel
}

if {$handoff_corner eq "SS" && $handoff_mode eq "func"} {
  write_verilog -include_pwr_gnd $handoff_dir/qdec_pg.v

  # --------------------------------------------------------------------------
  # Abstract on the seven-layer technology
  # --------------------------------------------------------------------------

  foreach layer {V7 M8 V8 M9} {
    if {[[[ord::get_db] getTech] findLayer $layer] ne "NULL"} {
      error "the database technology holds $layer, so it is not the seven-layer set-up"
    }
  }

  write_abstract_lef -bloat_occupied_layers $handoff_dir/qdec.lef

  set channel [open $handoff_dir/qdec.lef]
  set abstract [read $channel]
  close $channel
  foreach layer {V7 M8 V8 M9} {
    if {[regexp -line "^\\s*LAYER $layer ;" $abstract]} {
      error "$handoff_dir/qdec.lef has a shape on $layer"
    }
  }
}

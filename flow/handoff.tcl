# ============================================================================
# handoff.tcl          timing model and abstract of the routed block
# ============================================================================

set corner  $env(QDEC_HANDOFF_CORNER)
set handoff $env(QDEC_HANDOFF_DIR)

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------

# Each corner is written in a session of its own. With several corners loaded,
# the fast model takes the slow clock-to-output and hides hold at the top.
set kit_corners {SS WC TT TC FF BC}
if {![dict exists $kit_corners $corner]} {
  error "QDEC_HANDOFF_CORNER is $corner, not one of SS, TT or FF"
}
set kit_corner [dict get $kit_corners $corner]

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

# ----------------------------------------------------------------------------
# Functional constraints
# ----------------------------------------------------------------------------

set clock_tree_built 1
source $env(QDEC_FLOW)/constraints/func.sdc

# write_timing_model adds the driving cell of a clock port to every arc of the
# model, so the port constraints are read with the clock ports undriven.
set sdc_file $env(QDEC_FLOW)/constraints/qdec.sdc
set channel [open $sdc_file]
set constraints [read $channel]
close $channel
set undriven_clocks [regsub {(\nset_driving_cell [^\n]*)\[all_inputs\]\n} $constraints \
                       "\\1\[all_inputs -no_clocks\]\n" constraints]
if {$undriven_clocks != 1} {
  error "$sdc_file has no set_driving_cell on \[all_inputs\] to take off the clock ports"
}
eval $constraints

# A load set by the constraints is timed wrongly until the SPEF is read again
read_spef $env(RESULTS_DIR)/6_final.spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

write_timing_model -library_name qdec_$corner -cell_name qdec $handoff/qdec_$corner.lib

# ----------------------------------------------------------------------------
# Abstract on the seven-layer technology
# ----------------------------------------------------------------------------

if {$corner eq "SS"} {
  foreach layer {V7 M8 V8 M9} {
    if {[[[ord::get_db] getTech] findLayer $layer] ne "NULL"} {
      error "the database technology holds $layer, so it is not the seven-layer set-up"
    }
  }

  write_abstract_lef -bloat_occupied_layers $handoff/qdec.lef

  set channel [open $handoff/qdec.lef]
  set abstract [read $channel]
  close $channel
  foreach layer {V7 M8 V8 M9} {
    if {[regexp -line "^\\s*LAYER $layer ;" $abstract]} {
      error "$handoff/qdec.lef has a shape on $layer"
    }
  }
}

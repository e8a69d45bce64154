# ============================================================================
# qdec.sdc          clocks, port budgets and clock crossings
# ============================================================================

source /opt/signoff/sdc.tcl

# A constraint whose objects match nothing stops the run
proc matched {objects what} {
  if {[llength $objects] == 0} {
    error "constraint target matches nothing: $what"
  }
  return $objects
}

# The sign-off mode files set qdec_mode first. The flow reads this file alone.
if {![info exists ::qdec_mode]} {
  set ::qdec_mode flow
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set clk_period  1176
set link_period 2000
if {$::qdec_mode eq "shift"} {
  set clk_period  10000
  set link_period 10000
}

create_clock -name core_clk -period $clk_period  [get_ports core_clk]
create_clock -name link_clk -period $link_period [get_ports link_clk]

set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks link_clk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk link_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only, so they get twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Link interface, link_clk
# ----------------------------------------------------------------------------

set link_inputs  [get_ports {ingress_data* ingress_valid egress_ready}]
set link_outputs [get_ports {egress_data* egress_valid ingress_ready}]
set link_outside [at_mean_arrival link_clk]

set_input_delay  {*}$link_outside -max 900 $link_inputs
set_input_delay  {*}$link_outside -min 0   $link_inputs
set_output_delay {*}$link_outside -max 800 $link_outputs
set_output_delay {*}$link_outside -min 0   $link_outputs

# ----------------------------------------------------------------------------
# Scan interface
# ----------------------------------------------------------------------------

# Each chain stays in one clock domain. The stitching puts the link_clk chains on
# scan ports 0 and 1 and the core_clk chains on ports 2 to 15.
set scan_budget(core_clk)  [expr {0.4 * $clk_period}]
set scan_budget(link_clk)  [expr {0.4 * $link_period}]
set scan_outside(core_clk) [at_mean_arrival core_clk]
set scan_outside(link_clk) $link_outside

for {set chain 0} {$chain < 16} {incr chain} {
  set clock [expr {$chain < 2 ? "link_clk" : "core_clk"}]
  set scan_input  [get_ports "scan_in\[$chain\]"]
  set scan_output [get_ports "scan_out\[$chain\]"]
  set_input_delay  {*}$scan_outside($clock) -max $scan_budget($clock) $scan_input
  set_input_delay  {*}$scan_outside($clock) -min 0 $scan_input
  set_output_delay {*}$scan_outside($clock) -max $scan_budget($clock) $scan_output
  set_output_delay {*}$scan_outside($clock) -min 0 $scan_output
}

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

if {$::qdec_mode eq "flow"} {
  set test_inputs [get_ports {test_mode scan_en}]
  set_input_delay -clock core_clk 0 $test_inputs

  # The flow leaves test_mode and scan_en free so that shift paths get hold repair.
  # They are static, so they are bounded like a reset and their hold is not checked.
  set_max_delay 1176 -ignore_clock_latency -from $test_inputs
  set_false_path -hold -from $test_inputs
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The raw resets enter two-stage synchronizers, and the link reset also clears the
# two flops that gate the stream handshakes at once. Their arrival is bounded by
# one core period, and hold does not apply. The synchronized resets are ordinary
# timed paths.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {core_rst_n link_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n link_rst_n}]

# The flow counts a synchronizer's first stage behind a port without an input
# delay as unconstrained, so each reset is referred to its own clock there.
# The bound above still applies.
if {$::qdec_mode eq "flow"} {
  set_input_delay -clock core_clk 0 [get_ports core_rst_n]
  set_input_delay -clock link_clk 0 [get_ports link_rst_n]
}

# ----------------------------------------------------------------------------
# Crossings between core_clk and link_clk
# ----------------------------------------------------------------------------

# Gray pointers enter two-stage synchronizers. Two successive changes of a
# pointer leave their launching clock one period apart, and they must arrive
# more than a capture window apart, so that a synchronizer sees at most one bit
# in transition. Each bit's delay is therefore bounded well below the launching
# clock's period: 588 ps (half a core period) from core_clk, 1176 ps from
# link_clk. Hold does not apply across the clocks.
foreach {fifo writer write_bound reader read_bound} {
  u_link.u_ingress_fifo link_clk 1176 core_clk 588
  u_link.u_egress_fifo  core_clk 588  link_clk 1176
} {
  set write_sync [matched [get_pins $fifo.gen_write_sync*.u_sync.first_stage*/D] "$fifo write synchronizers"]
  set read_sync  [matched [get_pins $fifo.gen_read_sync*.u_sync.first_stage*/D] "$fifo read synchronizers"]
  set_max_delay $write_bound -ignore_clock_latency -from [get_clocks $writer] -to $write_sync
  set_false_path -hold -from [get_clocks $writer] -to $write_sync
  set_max_delay $read_bound -ignore_clock_latency -from [get_clocks $reader] -to $read_sync
  set_false_path -hold -from [get_clocks $reader] -to $read_sync
}

# FIFO words are read in the other domain only after the synchronized write
# pointer has passed them, so they are bounded like the pointers that guard them.
foreach {fifo reader} {
  u_link.u_ingress_fifo core_clk
  u_link.u_egress_fifo  link_clk
} {
  set words [matched [get_cells $fifo.gen_word*.word*] "$fifo words"]
  set_max_delay 1176 -ignore_clock_latency -from $words -to [get_clocks $reader]
  set_false_path -hold -from $words -to [get_clocks $reader]
}

# The reset state of each domain, and the end of an egress flush, enter the other
# domain through two-stage synchronizers. One core period bounds them, and hold
# does not apply.
foreach {source target} {
  core_clk u_link.u_core_state_sync
  link_clk u_link.u_link_state_sync
  link_clk u_link.u_egress_open_sync
} {
  set first_stage [matched [get_pins $target.first_stage*/D] "$target"]
  set_max_delay 1176 -ignore_clock_latency -from [get_clocks $source] -to $first_stage
  set_false_path -hold -from [get_clocks $source] -to $first_stage
}

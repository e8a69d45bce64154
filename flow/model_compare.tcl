# ============================================================================
# model_compare.tcl          port timing of the block for the model check
# ============================================================================

# Chains 0 and 1 run on link_clk, the others on core_clk. egress_data[5] and
# scan_out[12] have the longest wires inside the block.
set compare_ports {
  ingress_data[0] ingress_valid egress_ready egress_data[0] egress_data[5] egress_valid
  scan_in[0] scan_in[2] scan_out[0] scan_out[2] scan_out[12]
}

# Worst check of an input against the clock edge at its clock port, as the
# model defines it. Setup is the data delay less the capture latency plus the
# setup time, and hold the capture latency less the data delay plus the hold
# time. The data delay is counted from the port, so the input delay and its
# reference pin drop out.
proc input_check {port rise_fall check} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set worst ""
  foreach end [find_timing_paths -${rise_fall}_from $port -path_delay $delay \
                 -group_path_count 100 -endpoint_path_count 1] {
    if {![$end is_check]} continue
    set path [$end path]
    set data [expr {[$path arrival] - [[$path start_path] arrival]}]
    set latency [$end target_clk_delay]
    if {$check eq "setup"} {
      set value [expr {$data - $latency + [$end margin]}]
    } else {
      set value [expr {$latency - $data + [$end margin]}]
    }
    if {$worst eq "" || $value > [lindex $worst 0]} {
      set worst [list $value [get_name [$end target_clk]]]
    }
  }
  return $worst
}

# Latest or earliest arrival at an output, from a rising clock edge at time 0
proc output_arrival {port rise_fall delay} {
  set worst ""
  foreach end [find_timing_paths -${rise_fall}_to $port -path_delay $delay \
                 -group_path_count 100 -endpoint_path_count 1] {
    set path [$end path]
    set value [$path arrival]
    if {$worst eq "" || ($delay eq "max" ? $value > [lindex $worst 0] : $value < [lindex $worst 0])} {
      set worst [list $value [get_name [$end target_clk]]]
    }
  }
  return $worst
}

# One line a port, arc and transition: port, arc, rise or fall, clock, ps
proc write_port_timing {ports file {digits 2}} {
  set channel [open $file w]
  foreach name $ports {
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
      set arcs {setup hold}
    } else {
      set arcs {max min}
    }
    foreach arc $arcs {
      foreach rise_fall {rise fall} {
        if {$arc in {setup hold}} {
          set worst [input_check $port $rise_fall $arc]
        } else {
          set worst [output_arrival $port $rise_fall $arc]
        }
        if {$worst eq ""} {
          puts $channel "$name $arc $rise_fall none -"
        } else {
          lassign $worst value clock
          puts $channel [format "%s %s %s %s %.${digits}f" $name $arc $rise_fall $clock [sta::time_sta_ui $value]]
        }
      }
    }
  }
  close $channel
}

# Latest and earliest arrival at every output, for the early model and the view check
proc write_output_arrivals {file} {
  set names {}
  foreach port [all_outputs] {
    if {[get_property $port direction] eq "output"} {
      lappend names [get_full_name $port]
    }
  }
  write_port_timing [lsort -dictionary $names] $file 4
}

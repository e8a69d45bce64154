# ============================================================================
# integration_figures.tcl          pin, clock and supply tables for integration
# ============================================================================

set usage "usage: QDEC_FIGURES_ODB=6_final.odb QDEC_FIGURES_SPEF=6_final.spef\
 QDEC_FIGURES_PLATFORM=build/flow/platform/asap7 QDEC_FIGURES_SIGNOFF=report.json\
 QDEC_FIGURES_RUN=\"run N ...\" QDEC_FIGURES_WORK=dir QDEC_FIGURES_OUT=figures.rst\
 openroad -exit -no_init integration_figures.tcl"

package require json

set script_file [file normalize [info script]]
set root        [file dirname [file dirname $script_file]]
set constraints [list $root/flow/constraints/func.sdc $root/flow/constraints/qdec.sdc]

set corners        {SS TT FF}
set clock_names    {core_clk link_clk}
# Date stamps of the kit's library files as the platform configuration names them.
# The kit also ships a newer SIMPLE RVT FF file, which the flow does not read.
set kit_families   {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set vt_suffixes    {_L LVT _R RVT _SL SLVT}
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}
set physical_names {^(TAPCELL|FILLER|DECAP)}

# Port groups whose registers set the clock balance with the neighbours
set port_groups {
  {stream inputs}  {ingress_data* ingress_valid egress_ready} in
  {stream outputs} {egress_data* egress_valid ingress_ready}  out
  {scan inputs}    {scan_in*}                                 in
  {scan outputs}   {scan_out*}                                out
}

# ----------------------------------------------------------------------------
# Common procedures
# ----------------------------------------------------------------------------

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set\n$::usage"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file readable $path] || [file isdirectory $path]} {
    error "$name names $path, which can't be read"
  }
  return $path
}

proc fail {message} {
  puts stderr "integration_figures: error: $message"
  exit 1
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc um {dbu} {
  return [format %.3f [expr {double($dbu) / $::units}]]
}

proc physical {master} {
  expr {[$master getType] in $::physical_types || [regexp $::physical_names [$master getName]]}
}

# Nominal process, voltage and temperature from a Liberty header
proc library_conditions {path} {
  set channel [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  fconfigure $channel -translation auto
  set conditions {}
  for {set line 0} {$line < 400 && [gets $channel text] >= 0} {incr line} {
    if {[regexp {^\s*nom_(process|voltage|temperature)\s*:\s*([-0-9.]+)} $text -> key value]} {
      dict set conditions $key $value
    }
  }
  close $channel
  foreach key {process voltage temperature} {
    if {![dict exists $conditions $key]} {
      error "$path gives no nom_$key"
    }
  }
  return $conditions
}

proc corner_libraries {platform corner vts macros} {
  set files {}
  foreach vt $vts {
    foreach {family stamp} $::kit_families {
      set base $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$stamp.lib
      if {[file readable $base.gz]} {
        lappend files $base.gz
      } elseif {[file readable $base]} {
        lappend files $base
      } else {
        error "no $family $vt library for $corner in $platform/lib/NLDM"
      }
    }
  }

  # The macros have a typical view only, which serves every corner
  foreach macro $macros {
    set path $platform/lib/NLDM/$macro.lib
    if {![file readable $path]} {
      error "no Liberty view of macro $macro in $platform/lib/NLDM"
    }
    lappend files $path
  }
  return $files
}

# ----------------------------------------------------------------------------
# Clock figures of one corner, in an OpenROAD process of its own
# ----------------------------------------------------------------------------

# The main run starts this part once for every corner, as the hand-off models are
# written, so that no figure depends on the libraries of another corner.
proc corner_figures {} {
  set corner [setting QDEC_FIGURES_CORNER]
  set spef   [file normalize [input_file QDEC_FIGURES_SPEF]]

  suppress_message STA 1212
  foreach path [setting QDEC_FIGURES_LIBS] {
    read_liberty $path
  }
  read_db [input_file QDEC_FIGURES_ODB]

  set untimed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![physical $master]} {
      set names([$master getName]) 1
    }
  }
  foreach name [array names names] {
    if {![llength [get_lib_cells -quiet */$name]]} {
      lappend untimed $name
    }
  }
  if {[llength $untimed]} {
    error "[llength $untimed] cells have no Liberty view at $corner: [lrange [lsort $untimed] 0 4]"
  }

  # Parasitics, constraints and propagated clocks, in the sign-off's order
  read_spef $spef
  set ::clock_tree_built 1
  cd $::root
  foreach path $::constraints {
    uplevel #0 [list source $path]
  }
  set_propagated_clock [all_clocks]

  # The constraints measure arrivals before they set port loads, which the
  # timer then keeps out of the reduced nets until the SPEF is read again
  read_spef $spef

  # Registers and their arrivals, keyed by instance
  set mean_of {}
  foreach clock $::clock_names {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $pins]} {
      error "$clock reaches no register at $corner"
    }
    set times {}
    dict for {pin corner_times} $pins {
      set time [lindex [dict values $corner_times] 0]
      lappend times $time
      set register([sta::get_full_name [$pin instance]]) [list $clock $time]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set mean_of $clock $mean
    puts [list FIGURE clock $clock [llength $times] [ps [tcl::mathfunc::min {*}$times]] [ps $mean] \
      [ps [tcl::mathfunc::max {*}$times]]]
  }

  # Registers that capture from or launch to each group of ports
  foreach {group patterns direction} $::port_groups {
    set instances {}
    foreach port [get_ports $patterns] {
      if {$direction eq "in"} {
        set pins [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled]
      } else {
        set pins [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled]
      }
      foreach pin $pins {
        set instance [sta::get_full_name [$pin instance]]
        if {[info exists register($instance)]} {
          dict set instances $instance 1
        }
      }
    }
    if {![dict size $instances]} {
      error "no register behind the $group ($patterns) at $corner"
    }

    set by_clock {}
    foreach instance [dict keys $instances] {
      lassign $register($instance) clock time
      dict lappend by_clock $clock $time
    }
    dict for {clock times} $by_clock {
      set mean [dict get $mean_of $clock]
      set off 0.0
      foreach time $times {
        set off [expr {max($off, abs($time - $mean))}]
      }
      puts [list FIGURE ports $group $clock [llength $times] [ps [tcl::mathfunc::min {*}$times]] \
        [ps [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] [ps [tcl::mathfunc::max {*}$times]] [ps $off]]
    }
  }
  puts "FIGURE done"
}

if {[info exists env(QDEC_FIGURES_CORNER)]} {
  if {[catch corner_figures message]} {
    fail $message
  }
  exit 0
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

if {[catch {
  set odb_file     [input_file QDEC_FIGURES_ODB]
  set spef_file    [input_file QDEC_FIGURES_SPEF]
  set signoff_file [input_file QDEC_FIGURES_SIGNOFF]
  set platform     [setting QDEC_FIGURES_PLATFORM]
  set run          [setting QDEC_FIGURES_RUN]
  set work         [setting QDEC_FIGURES_WORK]
  set out_file     [setting QDEC_FIGURES_OUT]
  if {[info exists env(QDEC_FIGURES_CORNERS)] && $env(QDEC_FIGURES_CORNERS) ne ""} {
    set corners $env(QDEC_FIGURES_CORNERS)
  }
  if {![file isdirectory $platform/lib/NLDM]} {
    error "QDEC_FIGURES_PLATFORM names $platform, which has no lib/NLDM"
  }
  foreach path $constraints {
    if {![file readable $path]} {
      error "constraint file $path can't be read"
    }
  }
  file mkdir $work
} message]} {
  fail $message
}

read_db $odb_file
set block [ord::get_db_block]
set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set odb_hash [lindex [exec sha256sum $odb_file] 0]

set vts    {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set macros [$master getName] 1
  } elseif {![physical $master]} {
    foreach {suffix vt} $vt_suffixes {
      if {[string match *$suffix [$master getName]]} {
        dict set vts $vt 1
      }
    }
  }
}
set vts    [dict keys $vts]
set macros [lsort [dict keys $macros]]

# ----------------------------------------------------------------------------
# Signal pins by edge
# ----------------------------------------------------------------------------

set south_order {}
for {set bit 63} {$bit >= 0} {incr bit -1} {
  lappend south_order "ingress_data\[$bit\]"
}
lappend south_order ingress_valid ingress_ready core_clk core_rst_n link_clk link_rst_n
for {set bit 63} {$bit >= 0} {incr bit -1} {
  lappend south_order "egress_data\[$bit\]"
}
lappend south_order egress_valid egress_ready

set west_order {test_mode scan_en}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend west_order "scan_in\[$chain\]" "scan_out\[$chain\]"
}

set edge_pins {south {} west {} north {} east {}}
set supply_boxes {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    fail "port $name has no pin shape"
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      lappend supply_boxes [list $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    continue
  }
  if {[llength $boxes] != 1} {
    fail "port $name has [llength $boxes] pin shapes, one expected"
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[$box yMin] == [$die yMin]} {
    set edge south
    set key $x
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
    set key $y
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set key $x
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set key $y
  } else {
    fail "port $name is not on the die edge"
  }
  dict lappend edge_pins $edge [list $key $name [string tolower [$bterm getIoType]] $x $y \
    [[$box getTechLayer] getName] [$box getDX] [$box getDY]]
}

foreach edge {south west north east} {
  dict set edge_pins $edge [lsort -real -index 0 [dict get $edge_pins $edge]]
}
foreach {edge expected} [list south $south_order west $west_order north {} east {}] {
  set found [lmap pin [dict get $edge_pins $edge] {lindex $pin 1}]
  if {$found ne $expected} {
    for {set index 0} {$index < max([llength $found], [llength $expected])} {incr index} {
      if {[lindex $found $index] ne [lindex $expected $index]} {
        break
      }
    }
    fail "the $edge edge differs from the neighbours' order at position $index:\
      [lindex $found $index] where [expr {[lindex $expected $index] eq {} ? {no pin} : [lindex $expected $index]}] belongs"
  }
}

proc neighbour_pin {name} {
  if {[regsub {^ingress_} $name agg_ neighbour] || [regsub {^egress_} $name pft_ neighbour]} {
    return "``$neighbour``"
  }
  return "chip"
}

# ----------------------------------------------------------------------------
# Supply straps
# ----------------------------------------------------------------------------

# Each strap is one tall shape, with short tabs at the die edges that pdngen adds
set straps {}
foreach box $supply_boxes {
  lassign $box net layer x0 y0 x1 y1
  set key [list $net $layer $x0 $x1]
  if {![dict exists $straps $key] || [lindex [dict get $straps $key] 1] - [lindex [dict get $straps $key] 0] < $y1 - $y0} {
    dict set straps $key [list $y0 $y1]
  }
}
if {![dict size $straps]} {
  fail "the database has no supply pin shape"
}
set strap_rows {}
dict for {key span} $straps {
  lassign $key net layer x0 x1
  lappend strap_rows [list [expr {($x0 + $x1) / 2.0}] $net $layer $x0 $x1 {*}$span]
}
set strap_rows [lsort -real -index 0 $strap_rows]

set strap_summary {}
foreach net {VDD VSS} {
  set rows    [lsearch -all -inline -index 1 -exact $strap_rows $net]
  set centres [lmap row $rows {lindex $row 0}]
  if {![llength $centres]} {
    fail "no supply pin of $net"
  }
  set widths  [lsort -unique [lmap row $rows {um [expr {[lindex $row 4] - [lindex $row 3]}]}]]
  set layers  [lsort -unique [lmap row $rows {lindex $row 2}]]
  set pitches {}
  for {set index 1} {$index < [llength $centres]} {incr index} {
    lappend pitches [um [expr {[lindex $centres $index] - [lindex $centres $index-1]}]]
  }
  dict set strap_summary $net [list [llength $centres] $layers $widths [lsort -unique $pitches] \
    [um [lindex $centres 0]] [um [lindex $centres end]]]
}

# ----------------------------------------------------------------------------
# Power and drop from the sign-off report of the same database
# ----------------------------------------------------------------------------

proc check_item {report check name} {
  foreach item [dict get $report checks $check items] {
    if {[dict get $item name] eq $name} {
      return $item
    }
  }
  error "the sign-off report has no $check item $name"
}

if {[catch {
  set channel [open $signoff_file]
  set report [json::json2dict [read $channel]]
  close $channel

  if {$odb_hash ni [dict values [dict get $report inputs]]} {
    error "$signoff_file was not made from $odb_file (sha256 $odb_hash)"
  }

  set total [dict get [check_item $report power total] text]
  if {![regexp {on the run (\S+), mode (\S+), corner (\S+)$} $total -> workload power_mode power_corner]} {
    error "power total reads '$total', not the workload, mode and corner"
  }
  set power_status [dict get $report checks power status]
  set power_mw     [dict get $report figures power_mw]
  set macro_mw     [dict get $report figures macro_power_mw]
  set supply       [dict get [library_conditions [lindex [corner_libraries $platform $power_corner $vts {}] 0]] voltage]
  set current_ma   [expr {$power_mw / $supply}]

  set drops {}
  foreach net {VDD VSS} {
    set text [dict get [check_item $report ir drop/$net] text]
    if {![regexp {^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV} $text -> percent limit millivolts]} {
      error "drop/$net reads '$text', not a drop and its limit"
    }
    dict set drops $net [list $percent $limit $millivolts]
  }
  set ir_status [dict get $report checks ir status]
} message]} {
  fail $message
}

# ----------------------------------------------------------------------------
# Clock arrival at every corner
# ----------------------------------------------------------------------------

set openroad [expr {[info exists env(OPENROAD_EXE)] ? $env(OPENROAD_EXE) : [lindex [auto_execok openroad] 0]}]
if {$openroad eq ""} {
  fail "openroad is not on the PATH"
}

set clock_rows {}
set port_rows  {}
set conditions {}
foreach corner $corners {
  if {[catch {
    set libraries [corner_libraries $platform $corner $vts $macros]
    dict set conditions $corner [library_conditions [lindex $libraries 0]]
  } message]} {
    fail $message
  }

  set log $work/corner_$corner.log
  set env(QDEC_FIGURES_CORNER) $corner
  set env(QDEC_FIGURES_LIBS)   $libraries
  puts "integration_figures: timing $corner, log in $log"
  set failed [catch {exec $openroad -exit -no_init -threads [ord::thread_count] $script_file >& $log}]
  unset env(QDEC_FIGURES_CORNER) env(QDEC_FIGURES_LIBS)

  set channel [open $log]
  set lines [split [read $channel] \n]
  close $channel
  if {$failed || [lsearch -exact $lines "FIGURE done"] < 0} {
    set tail [lsearch -all -inline -regexp $lines {error|Error|ERROR}]
    fail "the $corner corner did not finish ([join [lrange $tail end-2 end] {; }]), see $log"
  }
  foreach line $lines {
    if {[string match "FIGURE clock *" $line]} {
      lappend clock_rows [list $corner {*}[lrange $line 2 end]]
    } elseif {[string match "FIGURE ports *" $line]} {
      lappend port_rows [list $corner {*}[lrange $line 2 end]]
    }
  }
}

# ----------------------------------------------------------------------------
# reStructuredText
# ----------------------------------------------------------------------------

set text {}
proc line {{content ""}} {
  lappend ::text $content
}

# Text wrapped at 100 columns, then a blank line
proc paragraph {content} {
  set current ""
  foreach word [regexp -all -inline {\S+} $content] {
    if {$current ne "" && [string length "$current $word"] > 100} {
      line $current
      set current $word
    } else {
      set current [expr {$current eq "" ? $word : "$current $word"}]
    }
  }
  line $current
  line
}

proc csv_table {widths header rows} {
  line ".. csv-table::"
  line "   :header: [join [lmap cell $header {string cat \" $cell \"}] {, }]"
  line "   :widths: $widths"
  line
  foreach row $rows {
    line "   [join [lmap cell $row {string cat \" [string map {\" \"\"} $cell] \"}] {, }]"
  }
  line
}

proc part {name body} {
  line ".. begin $name"
  uplevel 1 $body
  line ".. end $name"
  line
}

proc condition_text {corner} {
  set values [dict get $::conditions $corner]
  return "$corner, [dict get $values voltage] V, [dict get $values temperature] C"
}

# The tables name no folder, so that make signoff in any build folder writes the
# committed document again. The run is named on one line only.
line ".. Generated by scripts/integration_figures.tcl (make integration-figures, make signoff), do not edit."
line ".. Database: [file tail $odb_file], sha256 $odb_hash"
line ".. Parasitics: [file tail $spef_file]"
line ".. Sign-off report: [file tail $signoff_file], made from the same database"
line ".. Run: $run"
line

part source {
  paragraph "The generated tables come from the routed database ``[file tail $odb_file]`` (sha256\
    ``[string range $odb_hash 0 11]``), its extracted parasitics and the sign-off report made from the\
    same database."
}

# Pins
part {pin summary} {
  paragraph "The signal pins lie on the edges of the following table. Positions are pin centres in um\
    from the die's south-west corner."
  set rows {}
  foreach edge {south west north east} {
    set pins [dict get $edge_pins $edge]
    if {![llength $pins]} {
      continue
    }
    set first [lindex $pins 0]
    set last  [lindex $pins end]
    set coordinate [expr {$edge in {south north} ? 3 : 4}]
    lappend rows [list $edge [join [lsort -unique [lmap pin $pins {lindex $pin 5}]] {, }] [llength $pins] \
      "[um [lindex $first 6]] x [um [lindex $first 7]]" \
      "``[lindex $first 1]`` at [um [lindex $first $coordinate]]" \
      "``[lindex $last 1]`` at [um [lindex $last $coordinate]]"]
  }
  csv_table "10 8 8 14 30 30" {Edge Layer Pins "Pin size (um)" First Last} $rows
}

foreach {edge direction} {south "west to east" west "south to north"} {
  part "$edge pins" {
    paragraph "The $edge pins are listed in the following table from $direction. The pitch is the\
      distance from the centre of the pin before."
    set rows {}
    set index 0
    set previous ""
    foreach pin [dict get $edge_pins $edge] {
      lassign $pin key name io x y layer
      set pitch [expr {$previous eq "" ? "-" : [um [expr {$key - $previous}]]}]
      set row [list $index "``$name``" $io [um $x] [um $y] $layer $pitch]
      if {$edge eq "south"} {
        lappend row [neighbour_pin $name]
      }
      lappend rows $row
      set previous $key
      incr index
    }
    if {$edge eq "south"} {
      csv_table "7 22 9 10 8 7 9 20" {Order Pin Direction "x (um)" "y (um)" Layer "Pitch (um)" "Neighbour pin"} $rows
    } else {
      csv_table "8 26 10 12 12 8 12" {Order Pin Direction "x (um)" "y (um)" Layer "Pitch (um)"} $rows
    }
  }
}

# Clocks
part {clock arrival} {
  paragraph "The clock arrival at the registers is given in the following table. Each corner was\
    timed on its own with the functional constraints, the extracted parasitics and propagated\
    clocks, with the clock ports driven by a ``BUFx2_ASAP7_75t_L`` as in the constraints. An arrival\
    is the mean of the early and the late arrival at the register's active edge, derates included.\
    The mean over all registers of a clock is its insertion delay. Macro clock pins are not counted."
  set rows [lmap row $clock_rows {
    lassign $row corner clock count earliest mean latest
    list [condition_text $corner] "``$clock``" $count $earliest $mean $latest
  }]
  csv_table "22 14 12 14 14 14" {Corner Clock Registers "Earliest (ps)" "Mean (ps)" "Latest (ps)"} $rows
}

part {port arrival} {
  paragraph "The registers that capture from an input port or launch to an output port see the\
    clock arrivals of the following table. The stream inputs are ``ingress_data``,\
    ``ingress_valid`` and ``egress_ready``, and the stream outputs ``egress_data``, ``egress_valid``\
    and ``ingress_ready``. The last column gives the largest distance of such a register from the\
    insertion delay of its clock."
  set rows [lmap row $port_rows {
    lassign $row corner group clock count earliest mean latest off
    list [condition_text $corner] $group "``$clock``" $count $earliest $mean $latest $off
  }]
  csv_table "18 14 12 10 11 11 11 13" {Corner Ports Clock Registers "Earliest (ps)" "Mean (ps)" "Latest (ps)" "From mean (ps)"} $rows
}

# Supply pins
part {supply pins} {
  paragraph "The supply pins are the straps of the following table, listed from west to east."
  set rows [lmap row $strap_rows {
    lassign $row centre net layer x0 x1 y0 y1
    list $net $layer [um $centre] [um [expr {$x1 - $x0}]] [um $y0] [um $y1]
  }]
  csv_table "12 10 16 14 16 16" {Net Layer "Centre x (um)" "Width (um)" "From y (um)" "To y (um)"} $rows
  paragraph "The straps are summarized in the following table."
  set rows {}
  dict for {net values} $strap_summary {
    lassign $values count layers widths pitches first last
    lappend rows [list $net $count [join $layers {, }] [join $widths {, }] [join $pitches {, }] $first $last]
  }
  csv_table "10 10 10 14 14 20 20" {Net Straps Layer "Width (um)" "Pitch (um)" "First centre (um)" "Last centre (um)"} $rows
}

# Power and drop
part {supply current} {
  if {$power_status eq "pass" && $ir_status eq "pass"} {
    set verdicts "Both checks passed in that run."
  } else {
    set verdicts "In that run the power check reported $power_status and the drop check $ir_status."
  }
  paragraph "The sign-off run on the same database gives the power and drop of the following table.\
    The power is that of the workload ``$workload`` in the $power_mode mode at the $power_corner corner\
    ($supply V), and the current per rail is that power over the supply voltage. Both are estimates,\
    because the macros have typical-only views. The drop is static and counted from the supply pins.\
    $verdicts"
  set rows {}
  lappend rows [list "power on the workload" [format "%.1f mW" $power_mw]]
  lappend rows [list "of which in the macros" [format "%.1f mW" $macro_mw]]
  lappend rows [list "current per rail (into VDD, out of VSS)" [format "%.1f mA" $current_ma]]
  lappend rows [list "current per supply strap, mean" \
    [format "%.1f mA" [expr {$current_ma / [lindex [dict get $strap_summary VDD] 0]}]]]
  foreach net {VDD VSS} {
    lassign [dict get $drops $net] percent limit millivolts
    set left [expr {$limit - $percent}]
    lappend rows [list "static drop inside the block, $net" [format "%.2f%% (%.1f mV)" $percent $millivolts]]
    lappend rows [list "left of the $limit% limit, $net" \
      [format "%.2f%% (%.1f mV)" $left [expr {$left / 100.0 * $supply * 1000.0}]]]
  }
  csv_table "60 40" {Figure Value} $rows
}

if {[catch {
  set channel [open $out_file.new w]
  puts -nonewline $channel [join $text \n]
  close $channel
  file rename -force $out_file.new $out_file
} message]} {
  fail "could not write $out_file: $message"
}
puts "integration_figures: wrote $out_file from $odb_file ([llength $corners] corners)"
exit 0

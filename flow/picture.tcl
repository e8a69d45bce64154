# ============================================================================
# picture.tcl          layout picture by unit, as PNG
# ============================================================================

read_db $::env(QDEC_PICTURE_ODB)
set block [ord::get_db_block]
set die   [$block getDieArea]

set width  640
set scale  [expr {double($width) / [$die dx]}]
set height [expr {int(ceil([$die dy] * $scale))}]

# Colours by unit, first match wins
set palette {
  u_bp.u_store       {230 159   0}
  u_bp.g_lane        {240 228  66}
  u_bp               {213  94   0}
  u_ssf.u_evaluator  { 86 180 233}
  u_ssf.u_argmax     {  0 114 178}
  u_ssf.u_sequencer  {  0 158 115}
  u_ssf              { 80 200 160}
  u_handoff          {204 121 167}
  u_link             {200 200 255}
}
set background {24 24 24}
set core_colour {70 70 70}
set other_colour {150 150 150}
set macro_colour {120 120 120}
set edge_colour {255 255 255}
set pin_colour {255 60 60}

# ----------------------------------------------------------------------------
# Raster
# ----------------------------------------------------------------------------

for {set y 0} {$y < $height} {incr y} {
  set row($y) [lrepeat $width $background]
}

proc paint {x0 y0 x1 y1 colour} {
  global row scale width height die
  set px0 [expr {max(0, int(($x0 - [$die xMin]) * $scale))}]
  set px1 [expr {min($width - 1, int(($x1 - [$die xMin]) * $scale))}]
  set py0 [expr {max(0, int(($y0 - [$die yMin]) * $scale))}]
  set py1 [expr {min($height - 1, int(($y1 - [$die yMin]) * $scale))}]
  for {set y $py0} {$y <= $py1} {incr y} {
    set line $row([expr {$height - 1 - $y}])
    for {set x $px0} {$x <= $px1} {incr x} {
      lset line $x $colour
    }
    set row([expr {$height - 1 - $y}]) $line
  }
}

proc frame {box colour} {
  paint [$box xMin] [$box yMin] [$box xMax] [$box yMin] $colour
  paint [$box xMin] [$box yMax] [$box xMax] [$box yMax] $colour
  paint [$box xMin] [$box yMin] [$box xMin] [$box yMax] $colour
  paint [$box xMax] [$box yMin] [$box xMax] [$box yMax] $colour
}

# Flat synthesis keeps unit names on registers only, so other cells take the unit of a
# neighbouring cell, found over a few rounds along their nets.
proc name_colour {name} {
  global palette
  foreach {prefix shade} $palette {
    if {[string first $prefix $name] == 0} {
      return $shade
    }
  }
  return ""
}

set colour_of [dict create]
set open_cells {}
foreach inst [$block getInsts] {
  set colour [name_colour [$inst getName]]
  if {$colour ne ""} {
    dict set colour_of $inst $colour
  } elseif {![[$inst getMaster] isBlock]} {
    lappend open_cells $inst
  }
}
for {set round 0} {$round < 6 && [llength $open_cells] > 0} {incr round} {
  set found [dict create]
  foreach inst $open_cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        if {[dict exists $colour_of [$other getInst]]} {
          dict set found $inst [dict get $colour_of [$other getInst]]
          break
        }
      }
      if {[dict exists $found $inst]} {
        break
      }
    }
  }
  set colour_of [dict merge $colour_of $found]
  set open_cells [lmap inst $open_cells {expr {[dict exists $found $inst] ? [continue] : $inst}}]
}

proc unit_colour {inst} {
  global colour_of other_colour
  if {[dict exists $colour_of $inst]} {
    return [dict get $colour_of $inst]
  }
  return $other_colour
}

set core [$block getCoreArea]
paint [$core xMin] [$core yMin] [$core xMax] [$core yMax] $core_colour

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    paint [$box xMin] [$box yMin] [$box xMax] [$box yMax] $macro_colour
    frame $box $edge_colour
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  paint [$box xMin] [$box yMin] [$box xMax] [$box yMax] [unit_colour $inst]
}

# ----------------------------------------------------------------------------
# Upper-layer signal wires of a routed database, blended over the cells
# ----------------------------------------------------------------------------

proc blend {x0 y0 x1 y1 colour weight} {
  global row scale width height die
  set px0 [expr {max(0, int(($x0 - [$die xMin]) * $scale))}]
  set px1 [expr {min($width - 1, int(($x1 - [$die xMin]) * $scale))}]
  set py0 [expr {max(0, int(($y0 - [$die yMin]) * $scale))}]
  set py1 [expr {min($height - 1, int(($y1 - [$die yMin]) * $scale))}]
  for {set y $py0} {$y <= $py1} {incr y} {
    set line $row([expr {$height - 1 - $y}])
    for {set x $px0} {$x <= $px1} {incr x} {
      set mixed {}
      foreach old [lindex $line $x] new $colour {
        lappend mixed [expr {int($old + ($new - $old) * $weight)}]
      }
      lset line $x $mixed
    }
    set row([expr {$height - 1 - $y}]) $line
  }
}

set wire_colour {255 255 255}
set path_codes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  $decoder begin [$net getWire]
  set layer ""
  set last  ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in $path_codes} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {$last ne "" && $layer in {M6 M7}} {
        lassign $last x0 y0
        lassign $point x1 y1
        blend [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}] \
          $wire_colour 0.3
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getLayer] getName]
    }
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      set half [expr {int(1.5 / $scale)}]
      paint [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}] $pin_colour
    }
  }
}

# ----------------------------------------------------------------------------
# PNG, eight-bit RGB, no filter
# ----------------------------------------------------------------------------

proc chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

set pixels ""
for {set y 0} {$y < $height} {incr y} {
  append pixels [binary format c 0]
  foreach colour $row($y) {
    append pixels [binary format ccc {*}$colour]
  }
}

set header [binary format IIccccc $width $height 8 2 0 0 0]
set file [open $::env(QDEC_PICTURE) wb]
puts -nonewline $file [binary format c8 {137 80 78 71 13 10 26 10}]
puts -nonewline $file [chunk IHDR $header]
puts -nonewline $file [chunk IDAT [zlib compress $pixels 9]]
puts -nonewline $file [chunk IEND ""]
close $file
puts "picture: $::env(QDEC_PICTURE) ($width x $height)"

# The abstract LEF against the final layout: size, pins, supply straps, obstructions

read_db $::env(FINAL_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
read_lef -library $::env(LEF)
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
  puts "FAIL lef: $::env(LEF) holds no macro [$block getName]"
  exit 1
}

set failures 0
proc result {ok text} {
  global failures
  if {$ok} {
    puts "PASS lef $text"
  } else {
    puts "FAIL lef $text"
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

# Edge that a pin box touches
proc side {x0 y0 x1 y1} {
  global die
  set sides {}
  if {$x0 <= [$die xMin]} { lappend sides west }
  if {$x1 >= [$die xMax]} { lappend sides east }
  if {$y0 <= [$die yMin]} { lappend sides south }
  if {$y1 >= [$die yMax]} { lappend sides north }
  return [expr {[llength $sides] == 1 ? [lindex $sides 0] : "inside"}]
}

# Size
set size_ok [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy] \
  && [$die xMin] == 0 && [$die yMin] == 0}]
result $size_ok "size [microns [$master getWidth]] x [microns [$master getHeight]] um, the die [microns [$die dx]] x [microns [$die dy]] um"

# Pins
# Each port of the layout, supplies too, as a set of "layer x0 y0 x1 y1 side"
# in database units, against the shapes of the LEF pin of the same name.
set layout_pins [dict create]
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend shapes [list [[$box getTechLayer] getName] {*}$corners [side {*}$corners]]
    }
  }
  dict set layout_pins [plain_name $bterm] [lsort $shapes]
}
set lef_pins [dict create]
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend shapes [list [[$box getTechLayer] getName] {*}$corners [side {*}$corners]]
    }
  }
  dict set lef_pins [plain_name $mterm] [lsort $shapes]
}

set missing {}
set moved {}
set off_edge {}
foreach name [dict keys $layout_pins] {
  if {![dict exists $lef_pins $name]} {
    lappend missing $name
    continue
  }
  if {[dict get $lef_pins $name] ne [dict get $layout_pins $name]} {
    lappend moved $name
  }
  if {$name ni {VDD VSS}} {
    foreach shape [dict get $lef_pins $name] {
      if {[lindex $shape end] eq "inside"} {
        lappend off_edge $name
      }
    }
  }
}
set extra [lmap name [dict keys $lef_pins] {expr {[dict exists $layout_pins $name] ? [continue] : $name}}]
result [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
  "pins: [dict size $lef_pins] in the LEF, [dict size $layout_pins] in the layout, [llength $missing] missing, [llength $extra] extra[expr {[llength $missing] ? ", first missing [lindex $missing 0]" : ""}][expr {[llength $extra] ? ", first extra [lindex $extra 0]" : ""}]"
result [expr {[llength $moved] == 0}] \
  "pin shapes: [llength $moved] pins differ from the layout in layer, position or side[expr {[llength $moved] ? ", first [lindex $moved 0]: [dict get $lef_pins [lindex $moved 0]] against [dict get $layout_pins [lindex $moved 0]]" : ""}]"
result [expr {[llength $off_edge] == 0}] \
  "signal pins on an edge: [llength $off_edge] away from the die's edge[expr {[llength $off_edge] ? ", first [lindex $off_edge 0]" : ""}]"

# Sides and layers, for the record
set tally [dict create]
dict for {name shapes} $lef_pins {
  foreach shape $shapes {
    dict incr tally "[lindex $shape end] [lindex $shape 0]"
  }
}
puts "NOTE lef pin shapes by side and layer: [join [lmap {key count} [lsort -stride 2 $tally] {set key "$key $count"}] {, }]"

# PLL keep-out: the layout's obstruction at the south-east corner
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$keepout eq {}} {
  puts "FAIL lef: the layout has no keep-out obstruction at the south-east corner"
  exit 1
}
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1

# Obstructions
# Below met5 each layer must be blocked over exactly the die less the
# keep-out, met5 must carry no obstruction, and nothing may enter the keep-out.
set obstructions [dict create]
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set expected_area [expr {double([$die dx]) * [$die dy] - double($keepout_x1 - $keepout_x0) * ($keepout_y1 - $keepout_y0)}]
foreach layer {li1 met1 met2 met3 met4} {
  set area 0.0
  set intruding 0
  set outside 0
  set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
    if {$x0 < $keepout_x1 && $x1 > $keepout_x0 && $y0 < $keepout_y1 && $y1 > $keepout_y0} {
      incr intruding
    }
    if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
      incr outside
    }
  }
  # Boxes of one layer must not overlap, or the area would count twice
  set overlapping 0
  for {set i 0} {$i < [llength $boxes]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
      lassign [lindex $boxes $i] ax0 ay0 ax1 ay1
      lassign [lindex $boxes $j] bx0 by0 bx1 by1
      if {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0} {
        incr overlapping
      }
    }
  }
  set ok [expr {abs($area - $expected_area) < 1.0 && $intruding == 0 && $outside == 0 && $overlapping == 0}]
  result $ok [format "%s obstruction %.0f um2 of %.0f um2 (die less keep-out), %d boxes in the keep-out, %d outside the die, %d overlapping" \
    $layer [expr {$area / $dbu / $dbu}] [expr {$expected_area / $dbu / $dbu}] $intruding $outside $overlapping]
}
set met5_boxes [expr {[dict exists $obstructions met5] ? [llength [dict get $obstructions met5]] : 0}]
result [expr {$met5_boxes == 0}] "met5 obstruction: $met5_boxes boxes"

# Supply straps: every met5 shape of the layout lies in a LEF pin of its net
set straps 0
set uncovered {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} {
        continue
      }
      incr straps
      set covered 0
      set name [plain_name $net]
      if {[dict exists $lef_pins $name]} {
        foreach shape [dict get $lef_pins $name] {
          lassign $shape layer x0 y0 x1 y1
          if {$layer eq "met5" && $x0 <= [$box xMin] && $y0 <= [$box yMin] && $x1 >= [$box xMax] && $y1 >= [$box yMax]} {
            set covered 1
            break
          }
        }
      }
      if {!$covered} {
        lappend uncovered "$name ([microns [$box xMin]], [microns [$box yMin]])"
      }
    }
  }
}
result [expr {$straps > 0 && [llength $uncovered] == 0}] \
  "met5 supply straps: $straps in the layout, [llength $uncovered] not in a LEF pin of their net[expr {[llength $uncovered] ? ", first [lindex $uncovered 0]" : ""}]"

exit [expr {$failures > 0}]

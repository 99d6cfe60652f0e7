# Reach of the spare scan flops and open spare pins, on a placed or routed layout

source [file join [file dirname [info script]] .. flow spare_regions.tcl]

if {[info exists ::env(DEF)]} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
} else {
  read_db $::env(FINAL_DB)
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Flow settings, from the lines "export NAME = value" of config.mk
set settings [open $::env(SETTINGS)]
while {[gets $settings line] >= 0} {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*\S)\s*$} $line -> name value]} {
    set setting($name) $value
  }
}
close $settings
set reach [expr {$setting(SPARE_REACH) * $dbu}]
set scan_regions $setting(SPARE_SCAN_REGIONS)

# A pin is open where some spot on it, on a 0.17 um pitch, has no met1 of
# another net within this clearance, as the ECO of release 1.3 judged it
set clearance 225
set pitch 170

set failed 0
proc result {ok message} {
  global failed
  puts "[expr {$ok ? "PASS" : "FAIL"}] $message"
  if {!$ok} {
    set failed 1
  }
}

proc plain {object} {
  return [string map {\\ ""} [$object getName]]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc um {value} {
  global dbu
  return [format %.1f [expr {double($value) / $dbu}]]
}

# Registers of the scan regions, and the spare scan flops whose output is
# still open
set spares {}
set free {}
foreach region $scan_regions {
  set registers($region) {}
}
foreach inst [$block getInsts] {
  set name [plain $inst]
  set master [$inst getMaster]
  if {[string match spare_* $name]} {
    lappend spares $inst
    if {[$master findMTerm SCD] ne "NULL" && [[$inst findITerm Q] getNet] eq "NULL"} {
      lappend free [centre [$inst getBBox]]
    }
  } elseif {[is_register $master] && [set region [spare_region $name]] in $scan_regions} {
    lappend registers($region) $inst
  }
}

# Reach
foreach region $scan_regions {
  if {[llength $registers($region)] == 0 || [llength $free] == 0} {
    result 0 "spare reach $region: [llength $registers($region)] registers, [llength $free] free spare scan flops"
    continue
  }
  set worst 0
  set total 0
  set far {}
  foreach inst $registers($region) {
    set point [centre [$inst getBBox]]
    set nearest [distance $point [lindex $free 0]]
    foreach flop $free {
      set nearest [expr {min($nearest, [distance $point $flop])}]
    }
    incr total $nearest
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name [plain $inst]
    }
    if {$nearest > $reach} {
      lappend far $inst
    }
  }
  set count [llength $registers($region)]
  result [expr {[llength $far] == 0}] [format "spare reach %s: %d registers, %d farther than %s um, worst %s um (%s), mean %s um, %d free spare scan flops" \
    $region $count [llength $far] [um $reach] [um $worst] $worst_name [um [expr {$total / $count}]] [llength $free]]
}

# Pins need a routed layout
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  puts "NOTE spare pins: the layout has no routing, so its pins were not checked"
  exit $failed
}

# Spare pins, their groups and their nets, in buckets of 20 um
set bucket [expr {20 * $dbu}]
proc buckets {x0 y0 x1 y1 size} {
  set keys {}
  for {set column [expr {$x0 / $size}]} {$column <= $x1 / $size} {incr column} {
    for {set row [expr {$y0 / $size}]} {$row <= $y1 / $size} {incr row} {
      lappend keys $column,$row
    }
  }
  return $keys
}

set pins {}
array set group_sizes {}
foreach inst $spares {
  regexp {^(spare_[a-z]+_\d+)_} [plain $inst] -> group
  set box [$inst getBBox]
  set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
  incr group_sizes($group)
  foreach key [buckets [expr {[$box xMin] - $dbu}] [expr {[$box yMin] - $dbu}] [expr {[$box xMax] + $dbu}] [expr {[$box yMax] + $dbu}] $bucket] {
    lappend spare_cells($key) $cell
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    lappend pins [list $iterm $group [expr {$net eq "NULL" ? "" : [$net getId]}]]
    if {$net ne "NULL"} {
      set pin_nets([$net getId]) $net
    }
  }
}

# Met1 of every net near the spares: wires, and the met1 of contacts (li1)
# and vias (met1), by their lowest layer. openroad's Tcl has no iterator of
# wire shapes, so there the shapes come from the wire's paths, which leave
# out the small patches that fill a minimum area.
proc met1_shapes {wire} {
  set found {}
  if {[info commands odb::dbWireShapeItr] ne ""} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      lappend found {*}[met1_shape $shape]
    }
  } else {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $item]} {
        lappend found {*}[met1_shape [odb::dbWirePathShape_shape_get $item]]
      }
    }
  }
  return $found
}

proc met1_shape {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    set layer [[$via getBottomLayer] getName]
  } else {
    set layer [[$shape getTechLayer] getName]
  }
  if {$layer ni {li1 met1} || ($layer eq "li1" && ![$shape isVia])} {
    return {}
  }
  return [list [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
}

foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set id [$net getId]
  foreach item [met1_shapes $wire] {
    set layer [lindex $item 0]
    set rect [concat [lrange $item 1 4] $id]
    foreach key [buckets {*}[lrange $rect 0 3] $bucket] {
      if {[info exists spare_cells($key)]} {
        lappend met1($key) $rect
      }
    }
    if {[info exists pin_nets($id)]} {
      lappend net_shapes($id) [list $layer {*}[lrange $rect 0 3]]
    }
  }
}

# Routing obstructions on met1, each of the group whose cells it lies on
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "met1"} {
    continue
  }
  set owner ""
  set key "[expr {[$box xMin] / $bucket}],[expr {[$box yMin] / $bucket}]"
  if {[info exists spare_cells($key)]} {
    foreach cell $spare_cells($key) {
      lassign $cell x0 y0 x1 y1 group
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
        set owner $group
      }
    }
  }
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $owner]
  foreach key [buckets {*}[lrange $rect 0 3] $bucket] {
    lappend blocked($key) $rect
  }
}

proc overlaps {rect x0 y0 x1 y1} {
  return [expr {[lindex $rect 0] < $x1 && [lindex $rect 2] > $x0 && [lindex $rect 1] < $y1 && [lindex $rect 3] > $y0}]
}

# Spots along a pin shape, at its centre where it is narrower than the pitch
proc spots {low high} {
  global pitch
  if {$high - $low < $pitch} {
    return [list [expr {($low + $high) / 2}]]
  }
  set found {}
  for {set at [expr {$low + $pitch / 2}]} {$at <= $high - $pitch / 2} {incr at $pitch} {
    lappend found $at
  }
  return $found
}

# Open pins
# The pin's own net and its group's tie nets do not count, since an ECO
# routes those again, nor does the group's own obstruction.
set covered {}
foreach entry $pins {
  lassign $entry iterm group own
  set tie_low [$block findNet ${group}_lo]
  set tie_high [$block findNet ${group}_hi]
  set own_nets [list $own [expr {$tie_low eq "NULL" ? "" : [$tie_low getId]}] [expr {$tie_high eq "NULL" ? "" : [$tie_high getId]}]]
  set open 0
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if {[$layer getName] ni {li1 met1}} {
      continue
    }
    foreach x [spots [$rect xMin] [$rect xMax]] {
      foreach y [spots [$rect yMin] [$rect yMax]] {
        set x0 [expr {$x - $clearance}]
        set y0 [expr {$y - $clearance}]
        set x1 [expr {$x + $clearance}]
        set y1 [expr {$y + $clearance}]
        set free 1
        foreach key [buckets $x0 $y0 $x1 $y1 $bucket] {
          if {[info exists met1($key)]} {
            foreach other $met1($key) {
              if {[lindex $other 4] ni $own_nets && [overlaps $other $x0 $y0 $x1 $y1]} {
                set free 0
                break
              }
            }
          }
          if {$free && [info exists blocked($key)]} {
            foreach other $blocked($key) {
              if {[lindex $other 4] ne $group && [overlaps $other $x0 $y0 $x1 $y1]} {
                set free 0
                break
              }
            }
          }
          if {!$free} {
            break
          }
        }
        if {$free} {
          set open 1
          break
        }
      }
      if {$open} {
        break
      }
    }
    if {$open} {
      break
    }
  }
  if {!$open} {
    lappend covered "[plain [$iterm getInst]]/[[$iterm getMTerm] getName]"
  }
}
result [expr {[llength $covered] == 0}] [format "spare pins: %d pins of %d spare cells in %d groups, %d covered by met1 of another net%s" \
  [llength $pins] [llength $spares] [array size group_sizes] [llength $covered] \
  [expr {[llength $covered] ? ", first [join [lrange $covered 0 4] {, }]" : ""}]]

# Connected pins reached by their own net: a contact on the pin's li1, or
# met1 or a via on its met1. A tie net with one pin has nothing to route.
set reached 0
set unreached {}
foreach entry $pins {
  lassign $entry iterm group own
  if {$own eq "" || [llength [$pin_nets($own) getITerms]] + [llength [$pin_nets($own) getBTerms]] < 2} {
    continue
  }
  set found 0
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if {[$layer getName] ni {li1 met1} || ![info exists net_shapes($own)]} {
      continue
    }
    foreach item $net_shapes($own) {
      lassign $item bottom x0 y0 x1 y1
      if {($bottom eq "li1" || [$layer getName] eq "met1") && [overlaps [list $x0 $y0 $x1 $y1] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]} {
        set found 1
        break
      }
    }
    if {$found} {
      break
    }
  }
  if {$found} {
    incr reached
  } else {
    lappend unreached "[plain [$iterm getInst]]/[[$iterm getMTerm] getName]"
  }
}
result [expr {[llength $unreached] == 0}] [format "spare connections: %d tie and clock pins reached by their net's wire, %d not%s" \
  $reached [llength $unreached] [expr {[llength $unreached] ? ", first [join [lrange $unreached 0 4] {, }]" : ""}]]

exit $failed

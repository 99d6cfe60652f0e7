# Spare cells before global routing: their own nets routed, then met1 kept
# off them
#
# Held met1 of other nets over a spare's pins stops an ECO from reaching them
# without moving those wires. Each spare cell gets a met1 obstruction between
# its supply rails, which an ECO removes before it routes. The spares' own
# nets (the tie nets, and the clock nets of the spare flops) are routed
# first, with every other net held, through a hole at each connected pin
# that is 0.3 um wider than the pin on every side, room for a contact, a via
# and their spacing. The obstruction then leaves out no more than their met1
# with its spacing, and the main route works around these wires, since the
# router keeps a sound wire that it finds. The cells are fixed, so that no
# later legalization moves them from under their obstructions.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set met1 [$tech findLayer met1]
set spacing [$met1 getSpacing]

proc spare_plain {object} {
  return [string map {\\ ""} [$object getName]]
}

set spares {}
set own [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [spare_plain $inst]]} {
    continue
  }
  $inst setPlacementStatus FIRM
  lappend spares $inst

  # Between the rails, and the shapes of the connected pins
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set bottom [$box yMin]
  set top [$box yMax]
  set spare_pins($inst) {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set supply [expr {[[$iterm getMTerm] getSigType] in {POWER GROUND}}]
    if {!$supply && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set own [$net getId] $net
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] ni {li1 met1}} {
        continue
      } elseif {$supply && [$layer getName] eq "met1" && [$rect yMax] < $middle} {
        set bottom [expr {max($bottom, [$rect yMax])}]
      } elseif {$supply && [$layer getName] eq "met1"} {
        set top [expr {min($top, [$rect yMin])}]
      } elseif {!$supply && $net ne "NULL"} {
        lappend spare_pins($inst) [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  set spare_body($inst) [list [$box xMin] $bottom [$box xMax] $top]
}

# A box less its holes, as rectangles cut in vertical slabs at the holes'
# edges
proc subtract {box holes} {
  lassign $box x0 y0 x1 y1
  set edges [list $x0 $x1]
  foreach hole $holes {
    foreach x [list [lindex $hole 0] [lindex $hole 2]] {
      if {$x > $x0 && $x < $x1} {
        lappend edges $x
      }
    }
  }
  set edges [lsort -integer -unique $edges]

  set rects {}
  set running [dict create]
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set cuts {}
    foreach hole $holes {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hx0 <= $left && $hx1 >= $right && $hy1 > $y0 && $hy0 < $y1} {
        lappend cuts [list [expr {max($hy0, $y0)}] [expr {min($hy1, $y1)}]]
      }
    }
    set spans {}
    set y $y0
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut bottom top
      if {$bottom > $y} {
        lappend spans [list $y $bottom]
      }
      set y [expr {max($y, $top)}]
    }
    if {$y < $y1} {
      lappend spans [list $y $y1]
    }

    set next [dict create]
    foreach span $spans {
      dict set next $span [expr {[dict exists $running $span] ? [dict get $running $span] : $left}]
    }
    dict for {span start} $running {
      if {![dict exists $next $span]} {
        lappend rects [list $start [lindex $span 0] $left [lindex $span 1]]
      }
    }
    set running $next
  }
  dict for {span start} $running {
    lappend rects [list $start [lindex $span 0] $x1 [lindex $span 1]]
  }
  return $rects
}

proc overlapping {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $a 2] > [lindex $b 0] \
    && [lindex $a 1] < [lindex $b 3] && [lindex $a 3] > [lindex $b 1]}]
}

proc grown {rect margin} {
  lassign $rect x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# Own nets alone, through the holes at their pins
set margin [expr {round(0.3 * [$tech getDbUnitsPerMicron])}]
set first {}
foreach inst $spares {
  set holes [lmap pin $spare_pins($inst) {grown [lrange $pin 1 4] $margin}]
  foreach rect [subtract $spare_body($inst) $holes] {
    lappend first [odb::dbObstruction_create $block $met1 {*}$rect]
  }
}

# Held nets are marked special for this route, which the router leaves as
# they are. It names every one of them in a warning, which is silenced.
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $own [$net getId]]} {
    $net setSpecial
    lappend held $net
  }
}
suppress_message DRT 9828
global_route -allow_congestion
detailed_route -no_timing -verbose 0
unsuppress_message DRT 9828
foreach net $held {
  $net clearSpecial
}
foreach obstruction $first {
  odb::dbObstruction_destroy $obstruction
}

# Met1 of the own nets: wires, and the met1 of contacts and vias, by bucket
# of 20 um
set own_met1 {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set wired 0
dict for {id net} $own {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr wired
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [[$via getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer in {li1 met1} && ($layer eq "met1" || [$shape isVia])} {
      lappend own_met1 [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}

set bucket [expr {20 * [$tech getDbUnitsPerMicron]}]
foreach rect $own_met1 {
  lassign $rect x0 y0 x1 y1
  for {set column [expr {$x0 / $bucket}]} {$column <= $x1 / $bucket} {incr column} {
    for {set row [expr {$y0 / $bucket}]} {$row <= $y1 / $bucket} {incr row} {
      lappend near($column,$row) $rect
    }
  }
}

# Each spare's obstruction, less the met1 of its own nets and of its pins
# with their spacing
set obstructions 0
foreach inst $spares {
  set box [$inst getBBox]
  set reach [grown [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $spacing]
  set clear [lmap pin [lsearch -all -inline -index 0 $spare_pins($inst) met1] {lrange $pin 1 4}]
  for {set column [expr {[lindex $reach 0] / $bucket}]} {$column <= [lindex $reach 2] / $bucket} {incr column} {
    for {set row [expr {[lindex $reach 1] / $bucket}]} {$row <= [lindex $reach 3] / $bucket} {incr row} {
      if {[info exists near($column,$row)]} {
        foreach rect $near($column,$row) {
          if {[overlapping $rect $reach]} {
            lappend clear $rect
          }
        }
      }
    }
  }
  set holes [lmap rect [lsort -unique $clear] {grown $rect $spacing}]
  foreach rect [subtract $spare_body($inst) $holes] {
    odb::dbObstruction_create $block $met1 {*}$rect
    incr obstructions
  }
}
puts "Spare blockages: $wired of [dict size $own] own nets routed first, [llength $spares] spare cells fixed\
 under $obstructions met1 obstructions"

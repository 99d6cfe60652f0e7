# Repairs on a routed layout put antenna diodes where they like, beside tie
# cells too. A diode, a filler and a tap carry no poly contact, so only other
# cells must keep the site of padding from a tie cell. Every tie cell is
# checked against its neighbours in the row, and any offender left at the
# end of a round stops the run.
proc tie_neighbours {} {
  set block [ord::get_db_block]
  set pad [[[lindex [$block getRows] 0] getSite] getWidth]
  array set rows {}
  set ties {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL BLOCK}} {
      continue
    }
    set box [$inst getBBox]
    lappend rows([$box yMin]) [list [$box xMin] [$box xMax] $inst]
    if {[$master getName] eq "sky130_fd_sc_hd__conb_1"} {
      lappend ties $inst
    }
  }
  if {[llength $ties] == 0} {
    error "tie cells: none found"
  }
  set faults {}
  foreach tie $ties {
    set box [$tie getBBox]
    foreach entry $rows([$box yMin]) {
      lassign $entry x0 x1 inst
      if {$inst ne $tie && $x1 > [$box xMin] - $pad && $x0 < [$box xMax] + $pad} {
        lappend faults "[$tie getName] beside [$inst getName]"
      }
    }
  }
  return [list [llength $ties] $faults]
}

proc tie_neighbour_check {} {
  lassign [tie_neighbours] ties faults
  if {[llength $faults] > 0} {
    error "tie cells without their padding: [lrange $faults 0 4] ([llength $faults] in all)"
  }
  puts "Tie cells: $ties keep a clear site on each side but for diodes, fillers and taps"
}

# Spare cells keep their site of padding from every cell but another spare,
# a filler or a tap, diodes included, as the placement check at the end of a
# round holds them to it
proc spare_neighbours {} {
  set block [ord::get_db_block]
  set pad [[[lindex [$block getRows] 0] getSite] getWidth]
  array set rows {}
  set spares {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP BLOCK}} {
      continue
    }
    set box [$inst getBBox]
    set spare [string match spare_* [$inst getName]]
    lappend rows([$box yMin]) [list [$box xMin] [$box xMax] $inst $spare]
    if {$spare} {
      lappend spares $inst
    }
  }
  set faults {}
  foreach spare $spares {
    set box [$spare getBBox]
    foreach entry $rows([$box yMin]) {
      lassign $entry x0 x1 inst other_spare
      if {!$other_spare && $x1 > [$box xMin] - $pad && $x0 < [$box xMax] + $pad} {
        lappend faults "[$spare getName] beside [$inst getName]"
      }
    }
  }
  return $faults
}

# The router's antenna repair can put a buffer or a diode beside a tie or a
# spare cell. Such cells are legalized again with the padding, and every net
# of a cell that moved loses its wire and is routed again.
proc tie_neighbour_repair {route_args} {
  set block [ord::get_db_block]
  lassign [tie_neighbours] ties faults
  set faults [concat $faults [spare_neighbours]]
  if {[llength $faults] == 0} {
    return
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental
  detailed_placement
  set nets [dict create]
  set moved 0
  foreach inst [$block getInsts] {
    if {[dict get $before [$inst getName]] eq [$inst getLocation]} {
      continue
    }
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
  puts "Tie and spare cells: [llength $faults] without their padding, $moved cells legalized, [dict size $nets] nets routed again"
}

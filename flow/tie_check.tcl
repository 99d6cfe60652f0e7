# Repairs on a routed layout put antenna diodes where they like, beside tie
# cells too. A diode, a filler and a tap carry no poly contact, so only other
# cells must keep the site of padding from a tie cell. Every tie cell is
# checked against its neighbours in the row, and any offender stops the run.
proc tie_neighbour_check {} {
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
  if {[llength $faults] > 0} {
    error "tie cells without their padding: [lrange $faults 0 4] ([llength $faults] in all)"
  }
  puts "Tie cells: [llength $ties] keep a clear site on each side but for diodes, fillers and taps"
}

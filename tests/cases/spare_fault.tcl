# Copies the final layout without the spare scan flops around the register
# file and with a met1 wire of a new net over a spare's output, both of which
# scripts/spare_reach.tcl must report
read_db $::env(FINAL_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The register file register nearest the middle of them all, and every spare
# scan flop within 200 um of it, twice the reach
set registers {}
set sum_x 0
set sum_y 0
foreach inst [$block getInsts] {
  if {[string match {u_regfile.*} [string map {\\ ""} [$inst getName]]] && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lassign [centre [$inst getBBox]] x y
    lappend registers [list $x $y]
    incr sum_x $x
    incr sum_y $y
  }
}
set middle [list [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]]
set target [lindex [lsort -integer -index 2 [lmap point $registers {
  list {*}$point [expr {abs([lindex $point 0] - [lindex $middle 0]) + abs([lindex $point 1] - [lindex $middle 1])}]
}]] 0]
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lassign [centre [$inst getBBox]] x y
    if {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1]) < 200 * $dbu} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 0
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}

# Horizontal met1 wires across every shape of the first south-band mux
# output, 0.14 um apart
set mux [$block findInst spare_south_000_mux2_0]
set net [odb::dbNet_create $block spare_fault_wire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
foreach geometry [[$mux findITerm X] getGeometries] {
  lassign $geometry layer rect
  for {set y [$rect yMin]} {$y <= [$rect yMax]} {incr y 140} {
    $encoder newPath [[ord::get_db_tech] findLayer met1] ROUTED
    $encoder addPoint [$rect xMin] $y
    $encoder addPoint [$rect xMax] $y
  }
}
$encoder end
puts "Spare fault: $removed spare scan flops removed, met1 wire over [$mux getName]/X"
write_db $::env(FAULTY_DB)

# Densest 50 um bins spread by padding their cells for one legalization

# Global placement stops with about a tenth of the cell area over its target
# density, and repair grows the crowded bins further: in run R39b one bin of
# the channel band left placement at 91% and the final layout at 95%. Here
# the cells of every bin above the limit get a site of padding on each side
# for one detailed placement, which moves the surplus to the bins around it,
# and lose it again afterwards. A bin that takes the surplus can go over in
# turn, so this repeats.
# Bins of whole rows and sites from the core origin, as our density map
# takes them: cell area over row area, taps, fillers and decaps left out,
# and only bins with rows over half their area
proc bin_densities {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set site [[lindex [$block getRows] 0] getSite]
  set bin_w [expr {max(1, round(50.0 * $dbu / [$site getWidth])) * [$site getWidth]}]
  set bin_h [expr {max(1, round(50.0 * $dbu / [$site getHeight])) * [$site getHeight]}]
  set core [$block getCoreArea]
  set x0 [$core xMin]
  set y0 [$core yMin]
  array set free {}
  array set used {}
  array set members {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set bin_row [expr {([$box yMin] - $y0) / $bin_h}]
    for {set column [expr {([$box xMin] - $x0) / $bin_w}]} {$x0 + $column * $bin_w < [$box xMax]} {incr column} {
      set left [expr {$x0 + $column * $bin_w}]
      set width [expr {min($left + $bin_w, [$box xMax]) - max($left, [$box xMin])}]
      set key $column,$bin_row
      set free($key) [expr {([info exists free($key)] ? $free($key) : 0.0) + double($width) * [$box dy]}]
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {BLOCK CORE_WELLTAP CORE_SPACER} || [string match *__decap_* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set bin_row [expr {([$box yMin] - $y0) / $bin_h}]
    for {set column [expr {([$box xMin] - $x0) / $bin_w}]} {$x0 + $column * $bin_w < [$box xMax]} {incr column} {
      set left [expr {$x0 + $column * $bin_w}]
      set width [expr {min($left + $bin_w, [$box xMax]) - max($left, [$box xMin])}]
      set key $column,$bin_row
      set used($key) [expr {([info exists used($key)] ? $used($key) : 0.0) + double($width) * [$box dy]}]
      lappend members($key) $inst
    }
  }
  set result {}
  foreach key [array names used] {
    if {![info exists free($key)] || $free($key) < 0.5 * $bin_w * $bin_h} {
      continue
    }
    lappend result [list $key [expr {$used($key) / $free($key)}] $members($key)]
  }
  return $result
}

proc spread_dense_bins {limit} {
  for {set round 0} {$round <= 6} {incr round} {
    set dense {}
    set peak 0.0
    foreach entry [bin_densities] {
      lassign $entry key density members
      set peak [expr {max($peak, $density)}]
      if {$density > $limit} {
        foreach inst $members {
          if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
            lappend dense $inst
          }
        }
      }
    }
    puts [format "Density: after %d rounds, densest 50 um bin %.1f%%, %d cells in bins over %.0f%%" \
      $round [expr {100 * $peak}] [llength $dense] [expr {100 * $limit}]]
    if {[llength $dense] == 0 || $round == 6} {
      return
    }
    set_placement_padding -instances $dense -left 1 -right 1
    detailed_placement
    set_placement_padding -instances $dense -left 0 -right 0
    source $::env(TIE_PADDING_TCL)
  }
}

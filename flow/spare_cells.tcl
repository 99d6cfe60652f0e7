# Spare cells for metal-only changes, after global placement
#
# Each region gets groups of small gates in proportion to its logic area,
# placed beside a sample of its own cells, and a few reset flops and a clock
# gate on its domain's clock. Every input is tied through the group's tie
# cell and every output is left open. Gates are dont_touch so that repair
# never removes them; the flops are left free, since the tree builder stops
# on a dont_touch sink.

global block db library dbu spare_total spare_area
set block [ord::get_db_block]
set db [ord::get_db]
set library sky130_fd_sc_hd
set dbu [$block getDefUnits]

proc spare_name {object} {
  return [string map {\\ ""} [$object getName]]
}

# Regions by the hierarchy of their cells, each with the clock of its flops
set regions {
  band    {{^gen_chan} {^gen_slice}}                       u_clkctl_evt
  orderer {{^u_orderer[./]}}                               u_clkctl_evt
  south   {{^u_(regfile|timebase|ring|interlock|ebuf|rstsync_evt|rstsync_ring)[./]} {^window_start}} u_clkctl_evt
  decoder {{^u_(decoder|rstsync_rx)[./]}}                  u_clkctl_rx
}
set group_cells {inv_2 inv_2 buf_2 buf_2 nand2_2 nand2_2 nor2_2 nor2_2 mux2_2 a21oi_2}
set region_flops $::env(SPARE_REGION_FLOPS)
set flop_cell dfrtp_1
set gate_cell sdlclkp_1

proc spare_master {cell} {
  global db library
  set found [$db findMaster ${library}__$cell]
  if {$found eq "NULL"} {
    error "spare cells: no cell ${library}__$cell"
  }
  return $found
}

proc cell_area {cell} {
  global dbu
  set m [spare_master $cell]
  return [expr {[$m getWidth] * [$m getHeight] / double($dbu * $dbu)}]
}

# Logic area of each region
array set members {}
array set logic_area {}
set total_area 0.0
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {[$m getType] ne "CORE"} {
    continue
  }
  set area [expr {[$m getWidth] * [$m getHeight] / double($dbu * $dbu)}]
  set total_area [expr {$total_area + $area}]
  set name [spare_name $inst]
  foreach {region patterns controller} $regions {
    set hit 0
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        set hit 1
        break
      }
    }
    if {$hit} {
      lappend members($region) $inst
      set logic_area($region) [expr {[info exists logic_area($region)] ? $logic_area($region) + $area : $area}]
      break
    }
  }
}

# Groups per region, by largest remainder, at least one each
set group_area 0.0
foreach cell [concat conb_1 $group_cells] {
  set group_area [expr {$group_area + [cell_area $cell]}]
}
set extra_area 0.0
foreach cell [concat [lrepeat $region_flops $flop_cell] $gate_cell] {
  set extra_area [expr {$extra_area + [cell_area $cell]}]
}
set region_names {}
foreach {region patterns controller} $regions {
  lappend region_names $region
}
set target [expr {$total_area * $::env(SPARE_AREA_PERCENT) / 100.0 - [llength $region_names] * $extra_area}]
set group_total [expr {max([llength $region_names], round($target / $group_area))}]
set logic_total 0.0
foreach region $region_names {
  if {![info exists members($region)]} {
    error "spare cells: region $region has no cells"
  }
  set logic_total [expr {$logic_total + $logic_area($region)}]
}
set assigned 0
set remainders {}
foreach region $region_names {
  set share [expr {($group_total - [llength $region_names]) * $logic_area($region) / $logic_total}]
  set groups($region) [expr {1 + int($share)}]
  incr assigned $groups($region)
  lappend remainders [list $region [expr {$share - int($share)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$assigned >= $group_total} {
    break
  }
  incr groups([lindex $entry 0])
  incr assigned
}

# One group
# The tie cell goes first, so that its two tie nets stay short. Cells stand
# in a row from the seed eastward, and detailed placement legalizes them.
proc spare_cell {name cell x y} {
  global block
  set inst [odb::dbInst_create $block [spare_master $cell] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc spare_ties {inst net_low net_high} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getName] eq "RESET_B"} {
      $iterm connect $net_high
    } else {
      $iterm connect $net_low
    }
  }
}

set spare_total 0
set spare_area 0.0
proc spare_group {prefix x y cells clock_net} {
  global block spare_total spare_area
  set tie [spare_cell ${prefix}_tie conb_1 $x $y]
  set net_low [odb::dbNet_create $block ${prefix}_lo]
  set net_high [odb::dbNet_create $block ${prefix}_hi]
  [$tie findITerm LO] connect $net_low
  [$tie findITerm HI] connect $net_high
  $tie setDoNotTouch 1
  set x [expr {$x + [[$tie getMaster] getWidth]}]
  foreach cell [concat conb_1 $cells] {
    set spare_area [expr {$spare_area + [cell_area $cell]}]
    incr spare_total
  }
  set index [dict create]
  foreach cell $cells {
    dict incr index $cell
    set kind [regsub {_\d+$} $cell ""]
    set inst [spare_cell ${prefix}_${kind}_[expr {[dict get $index $cell] - 1}] $cell $x $y]
    spare_ties $inst $net_low $net_high
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      $clock connect $clock_net
    }
    if {![regexp {^(dfrtp|sdlclkp)} $cell]} {
      $inst setDoNotTouch 1
    }
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}

# Seeds: evenly spaced members of the region in name order, which spreads the
# groups like the region's own cells. The region's flops and clock gate join
# its middle group.
foreach {region patterns controller} $regions {
  set clock_net [[[$block findInst $controller.u_clock_or] findITerm X] getNet]
  set sorted {}
  foreach entry [lsort -index 0 [lmap inst $members($region) {list [spare_name $inst] $inst}]] {
    lappend sorted [lindex $entry 1]
  }
  set count $groups($region)
  set middle [expr {$count / 2}]
  for {set group 0} {$group < $count} {incr group} {
    set seed [lindex $sorted [expr {int(($group + 0.5) * [llength $sorted] / $count)}]]
    set box [$seed getBBox]
    set cells $group_cells
    if {$group == $middle} {
      set cells [concat $cells [lrepeat $region_flops $flop_cell] $gate_cell]
    }
    spare_group [format "spare_%s_%03d" $region $group] [$box xMin] [$box yMin] $cells $clock_net
  }
  puts [format "Spare cells: %s, %d groups over %.0f um2 of logic" $region $count $logic_area($region)]
}
global_connect
puts [format "Spare cells: %d cells, %.0f um2, %.2f%% of %.0f um2 of standard cells" \
  $spare_total $spare_area [expr {100.0 * $spare_area / $total_area}] $total_area]

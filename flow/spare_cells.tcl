# Spare cells for metal-only changes, after global placement
#
# Every input of a spare is tied through its group's tie cell and every output
# is left open. Gates are dont_touch so that repair never removes them. The
# flops and clock gates stay free, since the tree builder stops on a
# dont_touch sink.

global block db library dbu reach spare_total spare_area entry_boxes
set block [ord::get_db_block]
set db [ord::get_db]
set library sky130_fd_sc_hd
set dbu [$block getDefUnits]
source [file join [file dirname [info script]] spare_regions.tcl]

proc spare_name {object} {
  return [string map {\\ ""} [$object getName]]
}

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

proc cells_area {cells} {
  set area 0.0
  foreach cell $cells {
    set area [expr {$area + [cell_area $cell]}]
  }
  return $area
}

proc inst_area {inst} {
  global dbu
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# A register or group over an SRAM after global placement is legalized to
# the SRAM's edge, so it counts there
proc centre {inst} {
  set box [$inst getBBox]
  return [legal_point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set group_cells {inv_2 inv_2 buf_2 buf_2 nand2_2 nand2_2 nor2_2 nor2_2 mux2_2 a21oi_2}
set scan_regions $::env(SPARE_SCAN_REGIONS)
set scan_flops [lrepeat $::env(SPARE_SCAN_FLOPS) sdfrtp_1]
set reset_flops [lrepeat $::env(SPARE_REGION_FLOPS) dfrtp_1]
set gate_cell sdlclkp_1
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]

# Logic and registers of each region
set region_names {}
foreach {region patterns controller} $::spare_regions {
  lappend region_names $region
  set members($region) {}
  set registers($region) {}
  set logic_area($region) 0.0
}
set total_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set area [inst_area $inst]
  set total_area [expr {$total_area + $area}]
  set region [spare_region [spare_name $inst]]
  if {$region eq ""} {
    continue
  }
  lappend members($region) $inst
  set logic_area($region) [expr {$logic_area($region) + $area}]
  if {[is_register $master]} {
    lappend registers($region) $inst
  }
}
set logic_total 0.0
foreach region $region_names {
  if {[llength $members($region)] == 0} {
    error "spare cells: region $region has no cells"
  }
  set logic_total [expr {$logic_total + $logic_area($region)}]
}

# Groups per region
# The budget goes to the regions in proportion to their logic, less what each
# region's clock gate and reset flops take. Scan regions have no reset flops,
# but two scan flops in every group, so their groups cost more. A region with
# a fixed logic area per group takes that many groups instead of its share.
set group_logic [dict create {*}$::env(SPARE_GROUP_LOGIC)]
set extras {}
foreach region $region_names {
  set extra($region) [expr {$region in $scan_regions ? $gate_cell : [concat $reset_flops $gate_cell]}]
  set region_cells($region) [expr {$region in $scan_regions ? [concat $scan_flops $group_cells] : $group_cells}]
  set extras [concat $extras $extra($region)]
}
set budget [expr {$total_area * $::env(SPARE_AREA_PERCENT) / 100.0 - [cells_area $extras]}]
foreach region $region_names {
  if {[dict exists $group_logic $region]} {
    set groups($region) [expr {max(1, round($logic_area($region) / [dict get $group_logic $region]))}]
  } else {
    set share [expr {$budget * $logic_area($region) / $logic_total}]
    set groups($region) [expr {max(1, round($share / [cells_area [concat conb_1 $region_cells($region)]]))}]
  }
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

# Clock and reset entries
# A group's obstruction and padding beside a clock controller or a pin took
# the router's way to the clk_evt pin, and the pin's net ran 453 um round
# them (0.3 ns more insertion at ss). Groups keep SPARE_ENTRY_CLEARANCE from
# the controllers' cells and the clock and reset pins, and move north out of
# that box.
set clearance [expr {round($::env(SPARE_ENTRY_CLEARANCE) * $dbu)}]
set entry_boxes {}
foreach inst [$block getInsts] {
  if {[regexp {^u_clk(ctl|mux)_} [spare_name $inst]]} {
    set box [$inst getBBox]
    lappend entry_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach bterm [$block getBTerms] {
  if {[regexp {^(clk_\w+|scan_clk|\w+_rst_n)$} [$bterm getName]]} {
    set box [$bterm getBBox]
    lappend entry_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set entry_boxes [lmap box $entry_boxes {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]
}]
proc clear_of_entries {x y} {
  global entry_boxes
  for {set pass 0} {$pass < 8} {incr pass} {
    set moved 0
    foreach box $entry_boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set y [expr {$y1 + 1}]
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  return [list $x $y]
}

set spare_total 0
set spare_area 0.0
proc spare_group {prefix x y cells clock_net} {
  global block spare_total spare_area
  lassign [clear_of_entries $x $y] x y
  set tie [spare_cell ${prefix}_tie conb_1 $x $y]
  set net_low [odb::dbNet_create $block ${prefix}_lo]
  set net_high [odb::dbNet_create $block ${prefix}_hi]
  [$tie findITerm LO] connect $net_low
  [$tie findITerm HI] connect $net_high
  $tie setDoNotTouch 1
  set x [expr {$x + [[$tie getMaster] getWidth]}]
  set spare_area [expr {$spare_area + [cells_area [concat conb_1 $cells]]}]
  incr spare_total [expr {1 + [llength $cells]}]
  set index [dict create]
  foreach cell $cells {
    dict incr index $cell
    set kind [regsub {_\d+$} $cell ""]
    set inst [spare_cell ${prefix}_${kind}_[expr {[dict get $index $cell] - 1}] $cell $x $y]
    spare_ties $inst $net_low $net_high
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      $clock connect $clock_net
    } else {
      $inst setDoNotTouch 1
    }
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}

# Seeds of a region without scan flops: evenly spaced members in name order,
# which spreads the groups like the region's own cells
proc sampled_seeds {members count} {
  set sorted [lsort -index 0 [lmap inst $members {list [spare_name $inst] $inst}]]
  set seeds {}
  for {set group 0} {$group < $count} {incr group} {
    set box [[lindex $sorted [expr {int(($group + 0.5) * [llength $sorted] / $count)}] 1] getBBox]
    lappend seeds [legal_point [$box xMin] [$box yMin]]
  }
  return $seeds
}

# Seeds of a scan region on a square grid over its logic
# A square of the grid holds one group's share of the logic at the density
# that the region's own cells see, measured in bins of 50 um. Every square
# that holds at least half a share gets a group, at the member nearest the
# square's centre.
proc grid_seeds {members count} {
  global dbu
  set bin [expr {50 * $dbu}]
  set area 0.0
  foreach inst $members {
    lassign [centre $inst] x y
    set key "[expr {$x / $bin}],[expr {$y / $bin}]"
    set binned($key) [expr {[info exists binned($key)] ? $binned($key) + [inst_area $inst] : [inst_area $inst]}]
    set area [expr {$area + [inst_area $inst]}]
  }
  set weighted 0.0
  foreach {key logic} [array get binned] {
    set weighted [expr {$weighted + $logic * $logic}]
  }
  set density [expr {$weighted / $area / pow($bin / double($dbu), 2)}]
  set share [expr {$area / $count}]
  set pitch [expr {round(sqrt($share / $density)) * $dbu}]

  foreach inst $members {
    lassign [centre $inst] x y
    set key "[expr {$x / $pitch}],[expr {$y / $pitch}]"
    set offset [distance [list $x $y] [list [expr {$x / $pitch * $pitch + $pitch / 2}] [expr {$y / $pitch * $pitch + $pitch / 2}]]]
    if {![info exists squares($key)]} {
      set squares($key) [list 0.0 $offset $inst]
    }
    lassign $squares($key) logic nearest choice
    if {$offset < $nearest} {
      set nearest $offset
      set choice $inst
    }
    set squares($key) [list [expr {$logic + [inst_area $inst]}] $nearest $choice]
  }
  set seeds {}
  foreach key [lsort -dictionary [array names squares]] {
    lassign $squares($key) logic nearest choice
    if {$logic >= $share / 2} {
      set box [$choice getBBox]
      lappend seeds [legal_point [$box xMin] [$box yMin]]
    }
  }
  return [list $pitch $seeds]
}

# Registers out of reach
# A register farther than the reach from every seed gets a group of its own,
# of the tie cell and the scan flops alone. Its seed is the register near it
# that brings the most such registers into reach, taken from the south-west
# on. The margin of 20 um covers legalization and the flops' place in the
# group's row.
proc reach_seeds {registers seeds} {
  global dbu reach entry_boxes
  set radius [expr {$reach - 20 * $dbu}]
  array set binned {}
  set open {}
  foreach inst $registers {
    set point [centre $inst]
    set nearest [expr {2 * $radius}]
    foreach seed $seeds {
      set nearest [expr {min($nearest, [distance $point $seed])}]
    }
    if {$nearest > $radius} {
      lappend binned([expr {[lindex $point 0] / $radius}],[expr {[lindex $point 1] / $radius}]) [concat $point $inst]
      lappend open [concat $point $inst]
    }
  }

  set added {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $open]] {
    if {[info exists covered([lindex $entry 2])]} {
      continue
    }
    # A candidate's group stands where the clock entries leave room, and it
    # reaches from there
    set best {}
    foreach candidate [in_reach $entry binned covered $radius] {
      set box [[lindex $candidate 2] getBBox]
      set seed [legal_point {*}[clear_of_entries [expr {[$box xMin] - 12 * $dbu}] [$box yMin]]]
      set reached [in_reach [concat $seed [list {}]] binned covered $radius]
      if {$best eq {} || [llength $reached] > [llength [lindex $best 1]]} {
        set best [list $seed $reached]
      }
    }
    lassign $best seed reached
    set covered([lindex $entry 2]) 1
    foreach other $reached {
      set covered([lindex $other 2]) 1
    }
    if {[llength $reached] > 0} {
      lappend added $seed
    }
  }
  return $added
}

# Registers not yet covered within the radius of a point, from the bins
# around it
proc in_reach {entry binned_name covered_name radius} {
  upvar $binned_name binned $covered_name covered
  lassign $entry x y
  set found {}
  for {set column [expr {$x / $radius - 1}]} {$column <= $x / $radius + 1} {incr column} {
    for {set row [expr {$y / $radius - 1}]} {$row <= $y / $radius + 1} {incr row} {
      if {![info exists binned($column,$row)]} {
        continue
      }
      foreach other $binned($column,$row) {
        if {![info exists covered([lindex $other 2])] && [distance $entry $other] <= $radius} {
          lappend found $other
        }
      }
    }
  }
  return $found
}

# Groups
# In a region without scan flops the middle group also takes the reset flops
# and the clock gate. A scan region's clock gate joins the group nearest the
# middle of its logic.
foreach {region patterns controller} $::spare_regions {
  set clock_net [[[$block findInst $controller.u_clock_or] findITerm X] getNet]
  if {$region in $scan_regions} {
    lassign [grid_seeds $members($region) $groups($region)] pitch seeds
    set seeds [lmap seed $seeds {clear_of_entries {*}$seed}]
    set sum_x 0
    set sum_y 0
    foreach inst $members($region) {
      lassign [centre $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set middle_point [list [expr {$sum_x / [llength $members($region)]}] [expr {$sum_y / [llength $members($region)]}]]
    set middle 0
    for {set group 1} {$group < [llength $seeds]} {incr group} {
      if {[distance [lindex $seeds $group] $middle_point] < [distance [lindex $seeds $middle] $middle_point]} {
        set middle $group
      }
    }
    set added [reach_seeds $registers($region) $seeds]
    set summary [format "%d on a %.0f um grid and %d for reach" [llength $seeds] [expr {$pitch / double($dbu)}] [llength $added]]
    set seeds [concat $seeds $added]
  } else {
    set added {}
    set seeds [sampled_seeds $members($region) $groups($region)]
    set middle [expr {[llength $seeds] / 2}]
    set summary [llength $seeds]
  }
  set group 0
  foreach seed $seeds {
    set cells [expr {$group < [llength $seeds] - [llength $added] ? $region_cells($region) : $scan_flops}]
    if {$group == $middle} {
      set cells [concat $extra($region) $cells]
    }
    spare_group [format "spare_%s_%03d" $region $group] {*}$seed $cells $clock_net
    incr group
  }
  puts [format "Spare cells: %s, %s groups over %.0f um2 of logic" $region $summary $logic_area($region)]
}
global_connect
puts [format "Spare cells: %d cells, %.0f um2, %.2f%% of %.0f um2 of standard cells" \
  $spare_total $spare_area [expr {100.0 * $spare_area / $total_area}] $total_area]

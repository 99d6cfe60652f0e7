# clk_evt trunk on the placed design, with its insertion delay at the slow corner
#
# The controller sits beside the clk_evt pin at the south-east corner. Two
# chains of inverter nodes on wide met3 and met4 carry the clock north
# through the orderer strip and west along the channel band, and west along
# the south edge. Taps at the centres of the sink clusters hang on branches
# beside the nodes, and the tree builder makes only the trees below the taps.

set build $::env(BUILD)

read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
read_db $build/place.odb
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4

global block dbu trunk_nets
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set trunk_cell [[ord::get_db] findMaster $::env(TRUNK_CELL)]
set tap_cell [[ord::get_db] findMaster $::env(TAP_CELL)]

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc output_pin {inst} {
  return [expr {[[$inst getMaster] findMTerm Y] eq "NULL" ? "X" : "Y"}]
}

# Root: the output of the clk_evt controller's OR
set root_cell [$block findInst u_clkctl_evt.u_clock_or]
set root_net [[$root_cell findITerm X] getNet]
set sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}

# Floorplan landmarks from the SRAMs and the core
set core [$block getCoreArea]
set slice_x1 0
set slice_y1 0
foreach inst [$block getInsts] {
  if {[string match gen_slice* [$inst getName]] && [[$inst getMaster] getType] eq "BLOCK"} {
    set slice_x1 [expr {max($slice_x1, [[$inst getBBox] xMax])}]
    set slice_y1 [expr {max($slice_y1, [[$inst getBBox] yMax])}]
  }
}
set strip_x [expr {($slice_x1 + [$core xMax]) / 2}]
set band_y  [expr {($slice_y1 + [$core yMax]) / 2}]
set south_y [expr {[$core yMin] + [um 20]}]
set root_box [$root_cell getBBox]

# Trunk
# At the slow corner a clkbuf_16 has about 660 ohm of drive, and on 2.5 mm
# of wire its slew grew to 1 to 2 ns. A node is therefore several clkinv_16
# side by side with their inputs and their outputs joined, one inverter of
# that many times the drive, and the nodes stand TRUNK_SPACING apart.
set trunk_nets {}
set nodes {}
proc parallel_cells {name master count x y input} {
  global block
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  for {set index 0} {$index < $count} {incr index} {
    set cell [odb::dbInst_create $block $master "${name}_$index"]
    $cell setLocation [expr {round($x + $index * [$master getWidth])}] [expr {round($y)}]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $input
    [$cell findITerm [output_pin $cell]] connect $net
  }
  return $net
}

proc trunk_node {name x y input depth} {
  global trunk_cell trunk_nets nodes
  set net [parallel_cells clk_evt_$name $trunk_cell $::env(TRUNK_WIDTH) $x $y $input]
  lappend trunk_nets $net
  lappend nodes [list $net $x $y $depth [expr {$depth - 1}]]
  return $net
}

# The OR alone took 2 ns into the eight inverter inputs of the first nodes,
# so it drives one clkbuf_16 beside it, which drives them.
set root_buffer [odb::dbInst_create $block $tap_cell clk_evt_trunk_root]
$root_buffer setLocation [$root_box xMin] [$root_box yMax]
$root_buffer setPlacementStatus PLACED
[$root_buffer findITerm A] connect $root_net
set trunk_root [odb::dbNet_create $block clk_evt_trunk_root_net]
$trunk_root setSigType CLOCK
[$root_buffer findITerm X] connect $trunk_root
lappend trunk_nets $trunk_root

set spacing [um $::env(TRUNK_SPACING)]
set net $trunk_root
set depth 0
set x [$root_box xMin]
set y [$root_box yMax]
set steps [expr {max(1, round(double($band_y - $y) / $spacing))}]
for {set step 0} {$step <= $steps} {incr step} {
  incr depth
  set node_y [expr {$y + ($band_y - $y) * $step / $steps}]
  set node_x [expr {$step == 0 ? $x : $strip_x}]
  set net [trunk_node spine_$step $node_x $node_y $net $depth]
}
set steps [expr {max(1, round(double($strip_x - [$core xMin] - [um 300]) / $spacing))}]
for {set step 1} {$step <= $steps} {incr step} {
  incr depth
  set node_x [expr {$strip_x - ($strip_x - [$core xMin] - [um 300]) * $step / $steps}]
  set net [trunk_node band_$step $node_x $band_y $net $depth]
}
set net $trunk_root
set depth 0
set steps [expr {max(1, round(double($x - [$core xMin] - [um 200]) / $spacing))}]
for {set step 0} {$step <= $steps} {incr step} {
  incr depth
  set node_x [expr {$x - ($x - [$core xMin] - [um 200]) * $step / $steps}]
  set net [trunk_node south_$step $node_x $south_y $net $depth]
}

# Branches and taps
# With BRANCH_WIDTH above 0, every node also drives a branch of that many
# cells beside it, which feeds the taps nearest to that node and keeps their
# wires off the trunk. Without branches the taps hang on the nodes, and a
# tap behind an odd number of inverters is an inverter itself.
set branch_nets {}
foreach node $nodes {
  lassign $node net x y depth
  if {$::env(BRANCH_WIDTH) == 0} {
    lappend branch_nets [list $net $x $y $depth [expr {$depth - 1}]]
    continue
  }
  set master [[ord::get_db] findMaster [expr {$depth % 2 ? $::env(TRUNK_CELL) : $::env(TAP_CELL)}]]
  set branch_net [parallel_cells clk_evt_branch_[llength $branch_nets] $master $::env(BRANCH_WIDTH) \
    $x [expr {$y + [um 10]}] $net]
  lappend branch_nets [list $branch_net $x $y [expr {$depth + $depth % 2}] $depth]
}

# One tap for the sinks of each tile, at their centre, on the nearest branch
set tile [um $::env(TAP_TILE)]
array set cluster {}
foreach sink $sinks {
  set box [[$sink getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend cluster([expr {$x / $tile}],[expr {$y / $tile}]) [list $sink $x $y]
}
set taps {}
foreach key [lsort [array names cluster]] {
  set sum_x 0
  set sum_y 0
  foreach entry $cluster($key) {
    incr sum_x [lindex $entry 1]
    incr sum_y [lindex $entry 2]
  }
  set x [expr {$sum_x / [llength $cluster($key)]}]
  set y [expr {$sum_y / [llength $cluster($key)]}]
  set best ""
  foreach branch $branch_nets {
    lassign $branch net branch_x branch_y depth
    set distance [expr {abs($x - $branch_x) + abs($y - $branch_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_depth $depth
      set best_distance $distance
    }
  }
  set index [llength $taps]
  set master [expr {$best_depth % 2 ? $trunk_cell : $tap_cell}]
  set tap [odb::dbInst_create $block $master "clk_evt_tap_$index"]
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  [$tap findITerm A] connect $best
  set net [odb::dbNet_create $block "clk_evt_tap_${index}_net"]
  $net setSigType CLOCK
  [$tap findITerm [output_pin $tap]] connect $net
  foreach entry $cluster($key) {
    set sink [lindex $entry 0]
    $sink disconnect
    $sink connect $net
  }
  lappend taps [list $tap $net]
}

# Trunk nets get twice the width and spacing of met3 and met4
create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

detailed_placement
set_propagated_clock [all_clocks]

# The clock edge that launches the registers passes each inverting node as a
# fall
proc arrival {pin {inverted 0}} {
  return [get_property [get_pins $pin] [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
}

proc route_and_time {} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

# Trunk alone: arrival at the tap inputs, before the local trees load them
route_and_time
set controller [arrival u_clkctl_evt.u_clock_or/X]
puts [format "Trunk: %d nodes of %s, %d taps" [llength $trunk_nets] $::env(TRUNK_CELL) [llength $taps]]
puts [format "Trunk: controller output at %.3f ns" $controller]
foreach node [lsort -unique [concat $nodes $branch_nets]] {
  lassign $node net x y depth input_depth
  set inst [[$net getFirstOutput] getInst]
  set driver [plain_name $inst]
  set drivers 0
  foreach iterm [$net getITerms] {
    incr drivers [$iterm isOutputSignal]
  }
  set output $driver/[output_pin $inst]
  set loads [expr {[$net getITermCount] - $drivers}]
  puts [format "Trunk: %-20s in %.3f out %.3f ns, slew %.3f ns, %d loads" $driver \
    [arrival $driver/A [expr {$input_depth % 2}]] [arrival $output [expr {$depth % 2}]] \
    [get_property [get_pins $output] slew_max] $loads]
}
set arrivals [lmap tap $taps {
  set inst [lindex $tap 0]
  arrival [plain_name $inst]/A [expr {[output_pin $inst] eq "Y"}]
}]
puts [format "Trunk: tap inputs from %.3f to %.3f ns, controller to taps %.3f ns" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
  [expr {[tcl::mathfunc::max {*}$arrivals] - $controller}]]

# Local trees below the taps, and below the clock gates that they feed
set tree_nets {}
set behind_gate [dict create]
foreach tap $taps {
  set pending [list [lindex $tap 1]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend tree_nets [plain_name $net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated eq "NULL"} {
          continue
        }
        lappend pending $gated
        foreach load [$gated getITerms] {
          dict set behind_gate [plain_name [$load getInst]] 1
        }
      }
    }
  }
}
clock_tree_synthesis -clk_nets $tree_nets -buf_list $::env(LOCAL_TREE_CELLS) \
  -sink_clustering_size $::env(SINK_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(SINK_CLUSTER_DIAMETER)
detailed_placement
route_and_time

report_clock_latency -clock clk_evt -digits 3 > $build/cts_trunk/latency.rpt
report_clock_skew -clock clk_evt -digits 3 >> $build/cts_trunk/latency.rpt

set arrivals [lmap tap $taps {arrival [plain_name [lindex $tap 0]]/[output_pin [lindex $tap 0]]}]
puts [format "Trunk: tap outputs under the local trees from %.3f to %.3f ns" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# Insertion at the registers behind the controller, apart for those behind a
# functional clock gate. The controller's own flops run on the port clock and
# are left out.
set arrivals [dict create ungated {} gated {}]
foreach pin [get_pins -hierarchical */CLK] {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {![get_property $pin is_register_clock] || [string match u_clkctl_* $name]} {
    continue
  }
  if {[lsearch [lmap clock [get_property $pin clocks] {get_name $clock}] clk_evt] < 0} {
    continue
  }
  dict lappend arrivals [expr {[dict exists $behind_gate $name] ? "gated" : "ungated"}] \
    [get_property $pin arrival_max_rise]
}
foreach kind {ungated gated} {
  set values [lsort -real [dict get $arrivals $kind]]
  if {[llength $values] > 0} {
    puts [format "Trunk: %d %s clk_evt registers from %.3f to %.3f ns at ss, 99%% by %.3f ns (insertion limit 4.5 ns)" \
      [llength $values] $kind [lindex $values 0] [lindex $values end] \
      [lindex $values [expr {int(0.99 * ([llength $values] - 1))}]]]
  }
}

write_db $build/cts_trunk.odb
write_def $build/cts_trunk.def

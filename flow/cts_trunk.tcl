# clk_evt trunk on the placed design, with its insertion delay at the slow corner
#
# The trunk runs in the open channels: from the controller by the clk_evt pin
# north through the orderer strip to the channel between the second and third
# SRAM rows, and along it west to a hub in the middle vertical channel. From
# the hub it reaches the three vertical channels, and each of these carries
# taps in the south band, the three row channels and the channel band. The
# stock tree builder then builds the local trees from the taps alone.

set build $::env(BUILD)

read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
read_db $build/place.odb
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4

global block
set block [ord::get_db_block]
set trunk_cell [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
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

# Channels from the SRAM positions
set slice_boxes {}
set log_left {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[regexp {^gen_slice} [plain_name $inst]]} {
    lappend slice_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend log_left [$box xMin]
  }
}
set column_edges [lsort -integer -unique [lmap box $slice_boxes {lindex $box 0}]]
set column_right [lsort -integer -unique [lmap box $slice_boxes {lindex $box 2}]]
set row_bottoms  [lsort -integer -unique [lmap box $slice_boxes {lindex $box 1}]]
set row_tops     [lsort -integer -unique [lmap box $slice_boxes {lindex $box 3}]]
set core [$block getCoreArea]

set verticals [list \
  [expr {([lindex $column_right 0] + [lindex $column_edges 1]) / 2}] \
  [expr {([lindex $column_right 1] + [lindex $column_edges 2]) / 2}] \
  [expr {([lindex $column_right 2] + [lindex [lsort -integer $log_left] 0]) / 2}]]
set y_south [expr {([$core yMin] + [lindex $row_bottoms 0]) / 2}]
set y_north [expr {([lindex $row_tops end] + [$core yMax]) / 2}]
set y_lower [expr {([lindex $row_tops 0] + [lindex $row_bottoms 1]) / 2}]
set y_hub   [expr {([lindex $row_tops 1] + [lindex $row_bottoms 2]) / 2}]
set y_upper [expr {([lindex $row_tops 2] + [lindex $row_bottoms 3]) / 2}]
set x_hub [lindex $verticals 1]

# Trunk buffers
# Every tap lies five clkbuf_16 stages behind the controller: the root by the
# controller, the hub, one buffer in each vertical channel, one for each half
# of the channel and for the hub row, and the taps. At the slow corner a
# clkbuf_16 stage costs 0.4 ns on a short wire and not twice that on 1.5 mm,
# so the trunk uses few stages with long wires. Taps beside their driver make
# up the stage count where a branch is short.
set trunk_nets {}

proc trunk_buffer {name x y input} {
  global block trunk_cell trunk_nets
  set buffer [odb::dbInst_create $block $trunk_cell "clk_evt_$name"]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $block "clk_evt_${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  lappend trunk_nets $net
  return $net
}

set taps {}
proc tap {input x y} {
  global taps block
  set index [llength $taps]
  set net [trunk_buffer tap_$index $x $y $input]
  lappend taps [list [$block findInst clk_evt_tap_$index] $net $x $y]
}

set x_orderer [lindex $verticals 2]
set root [trunk_buffer trunk_root $x_orderer $y_south $root_net]
set hub [trunk_buffer trunk_hub $x_hub $y_hub $root]
foreach x $verticals name {west middle east} {
  set channel [trunk_buffer trunk_$name $x $y_hub $hub]
  set north [trunk_buffer trunk_${name}_north $x $y_upper $channel]
  set level [trunk_buffer trunk_${name}_level $x $y_hub $channel]
  set south [trunk_buffer trunk_${name}_south $x $y_lower $channel]
  tap $north $x $y_north
  tap $north $x $y_upper
  tap $level $x $y_hub
  tap $south $x $y_lower
  tap $south $x $y_south
}

# Sinks to the nearest tap
foreach sink $sinks {
  set box [[$sink getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach tap $taps {
    set distance [expr {hypot($x - [lindex $tap 2], $y - [lindex $tap 3])}]
    if {$best eq "" || $distance < $best_distance} {
      set best [lindex $tap 1]
      set best_distance $distance
    }
  }
  $sink disconnect
  $sink connect $best
}

# Trunk nets get twice the width and spacing of met3 and met4, and the
# router keeps them there
create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

detailed_placement
set_propagated_clock [all_clocks]

proc tap_arrivals {pin_name} {
  global taps
  set arrivals {}
  foreach tap $taps {
    set pin [get_pins [plain_name [lindex $tap 0]]/$pin_name]
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc route_and_time {} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

# Trunk alone: arrival at the tap inputs, before the local trees load the taps
route_and_time
set arrivals [tap_arrivals A]
set controller [get_property [get_pins u_clkctl_evt.u_clock_or/X] arrival_max_rise]
puts [format "Trunk: %d buffers, %d of them taps" [llength $trunk_nets] [llength $taps]]
puts [format "Trunk: controller output at %.3f ns" $controller]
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
        lappend pending $gated
        foreach load [$gated getITerms] {
          dict set behind_gate [plain_name [$load getInst]] 1
        }
      }
    }
  }
}
clock_tree_synthesis -clk_nets $tree_nets
detailed_placement
route_and_time

report_clock_latency -clock clk_evt -digits 3 > $build/cts_trunk/latency.rpt
report_clock_skew -clock clk_evt -digits 3 >> $build/cts_trunk/latency.rpt

set arrivals [tap_arrivals X]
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
  set values [dict get $arrivals $kind]
  if {[llength $values] > 0} {
    puts [format "Trunk: %d %s clk_evt registers from %.3f to %.3f ns at ss (insertion limit 4.5 ns)" \
      [llength $values] $kind [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

write_db $build/cts_trunk.odb
write_def $build/cts_trunk.def

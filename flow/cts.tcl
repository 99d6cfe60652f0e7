# clk_evt trunk and the nets for the tree builder, before clock_tree_synthesis

global block dbu trunk_cell trunk_nets trunk_cells macro_boxes core_box tap_cells taps parity

source $::env(TIE_PADDING_TCL)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set trunk_cell [[ord::get_db] findMaster $::env(CTS_TRUNK_CELL)]
set trunk_nets {}
set trunk_cells {}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc output_net {instance pin} {
  global block
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "clock tree: no instance $instance"
  }
  return [[$inst findITerm $pin] getNet]
}

proc cell_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Controller flops
# Each fast controller's own flops move to a clock buffer of their own, so
# that the port drives the fast clock gate alone and the domain's insertion
# delay starts with a light port net.
set controller_buffers {}
foreach {controller port} {u_clkctl_evt clk_evt u_clkctl_rx clk_rx} {
  set port_net [[$block findBTerm $port] getNet]
  set gate_pin [[$block findInst $controller.u_fast_gate.u_gate] findITerm CLK]
  set flops [lsearch -all -inline -not -exact [loads_of $port_net] $gate_pin]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_CONTROLLER_BUFFER)] ${controller}_clock_buffer]
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    lassign [[$flop getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block ${controller}_flop_clock]
  $net setSigType CLOCK
  [cell_output $buffer] connect $net
  foreach flop $flops {
    $flop disconnect
    $flop connect $net
  }
  lappend controller_buffers [plain_name $buffer]
}
set_dont_touch $controller_buffers

# Keep-outs for trunk cells: every macro with its halo
set halo [um $::env(SRAM_HALO)]
set macro_boxes {}
set array_box {}
set log_box {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  if {[string match gen_slice* [plain_name $inst]]} {
    lappend array_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend log_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# The PLL keep-out is the obstruction in the die's south-east corner
set die [$block getDieArea]
set keepout ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$keepout eq ""} {
  error "clock tree: no keep-out obstruction in the south-east corner"
}
lappend macro_boxes [list [expr {[lindex $keepout 0] - $halo}] [lindex $keepout 1] [lindex $keepout 2] \
                          [expr {[lindex $keepout 3] + $halo}]]

# Slice array and its channels
set array_x0 [tcl::mathfunc::min {*}[lmap box $array_box {lindex $box 0}]]
set array_y0 [tcl::mathfunc::min {*}[lmap box $array_box {lindex $box 1}]]
set array_x1 [tcl::mathfunc::max {*}[lmap box $array_box {lindex $box 2}]]
set array_y1 [tcl::mathfunc::max {*}[lmap box $array_box {lindex $box 3}]]
set column_edges {}
foreach box $array_box {
  lappend column_edges [list [lindex $box 0] [lindex $box 2]]
}
set column_edges [lsort -unique -integer -index 0 $column_edges]
set channels [list [expr {([$core xMin] + $array_x0) / 2}]]
foreach left [lrange $column_edges 0 end-1] right [lrange $column_edges 1 end] {
  lappend channels [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
}

# Nearest point outside every macro and the keep-out, and inside the core
proc clear_of_macros {x y} {
  global macro_boxes core_box
  lassign $core_box core_x0 core_y0 core_x1 core_y1
  for {set pass 0} {$pass < 8} {incr pass} {
    set moved 0
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
        continue
      }
      set choices [list [list [expr {$x - $x0}] [expr {$x0 - 1}] $y] \
                        [list [expr {$x1 - $x}] [expr {$x1 + 1}] $y] \
                        [list [expr {$y - $y0}] $x [expr {$y0 - 1}]] \
                        [list [expr {$y1 - $y}] $x [expr {$y1 + 1}]]]
      foreach choice [lsort -integer -index 0 $choices] {
        lassign $choice distance new_x new_y
        if {$new_x > $core_x0 && $new_x < $core_x1 && $new_y > $core_y0 && $new_y < $core_y1} {
          break
        }
      }
      set x $new_x
      set y $new_y
      set moved 1
    }
    if {!$moved} {
      break
    }
  }
  return [list [expr {max($core_x0, min($x, $core_x1 - [um 10]))}] \
               [expr {max($core_y0, min($y, $core_y1 - [um 3]))}]]
}

# A trunk node is CTS_TRUNK_WIDTH cells side by side, inputs and outputs
# joined. A net behind an odd number of inverting nodes carries the clock
# inverted, which its taps undo.
proc inverting {master} {
  return [expr {[$master findMTerm Y] ne "NULL"}]
}

proc trunk_node {name x y input {master ""} {width ""}} {
  global block trunk_cell trunk_nets trunk_cells parity
  if {$master eq ""} {
    set master $trunk_cell
  }
  if {$width eq ""} {
    set width $::env(CTS_TRUNK_WIDTH)
  }
  lassign [clear_of_macros [expr {round($x)}] [expr {round($y)}]] x y
  set net [odb::dbNet_create $block "clk_evt_trunk_${name}_net"]
  $net setSigType CLOCK
  for {set index 0} {$index < $width} {incr index} {
    set cell [odb::dbInst_create $block $master "clk_evt_trunk_${name}_$index"]
    $cell setLocation [expr {round($x + $index * [$master getWidth])}] $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $input
    [cell_output $cell] connect $net
    lappend trunk_cells $cell
  }
  set parity($net) [expr {$parity($input) ^ [inverting $master]}]
  lappend trunk_nets $net
  return $net
}

# Nodes along a run of straight pieces, one at its start and then every
# CTS_TRUNK_SPACING. Returns the run's segments, each a net with the pieces
# of the run that it carries.
proc trunk_run {name points input {first_master ""}} {
  set spacing [um $::env(CTS_TRUNK_SPACING)]
  set pieces {}
  set total 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$length > 0} {
      lappend pieces [list $x0 $y0 $x1 $y1 $total [expr {$total + $length}]]
      set total [expr {$total + $length}]
    }
  }
  set count [expr {max(1, int(ceil(double($total) / $spacing)))}]
  set step [expr {double($total) / $count}]
  set segments {}
  set net $input
  for {set node 0} {$node < $count} {incr node} {
    set start [expr {$node * $step}]
    set end [expr {($node + 1) * $step}]
    set carried {}
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1 from to
      if {$to <= $start || $from >= $end} {
        continue
      }
      set a [expr {max($from, $start) - $from}]
      set b [expr {min($to, $end) - $from}]
      set dx [expr {$x1 > $x0 ? 1 : ($x1 < $x0 ? -1 : 0)}]
      set dy [expr {$y1 > $y0 ? 1 : ($y1 < $y0 ? -1 : 0)}]
      lappend carried [list [expr {$x0 + $dx * $a}] [expr {$y0 + $dy * $a}] [expr {$x0 + $dx * $b}] [expr {$y0 + $dy * $b}]]
    }
    lassign [lindex $carried 0] x y
    set net [trunk_node ${name}_$node $x $y $net [expr {$node == 0 ? $first_master : ""}]]
    lappend segments [list $net $carried]
  }
  return $segments
}

proc piece_distance {x y piece} {
  lassign $piece x0 y0 x1 y1
  set near_x [expr {max(min($x0, $x1), min($x, max($x0, $x1)))}]
  set near_y [expr {max(min($y0, $y1), min($y, max($y0, $y1)))}]
  return [expr {abs($x - $near_x) + abs($y - $near_y)}]
}

# Net of the nearest segment, and the nearest point on it
proc nearest_segment {x y segments} {
  set best ""
  foreach segment $segments {
    foreach piece [lindex $segment 1] {
      set distance [piece_distance $x $y $piece]
      if {$best eq "" || $distance < $best_distance} {
        lassign $piece x0 y0 x1 y1
        set best [list [lindex $segment 0] [expr {max(min($x0, $x1), min($x, max($x0, $x1)))}] \
                                           [expr {max(min($y0, $y1), min($y, max($y0, $y1)))}]]
        set best_distance $distance
      }
    }
  }
  return $best
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Sinks below the controller, by region
# The channel band lies north of the slice array, the orderer strip east of
# it, and the south band below it. SRAM clock pins inside the array get taps
# of their own, and so do the few registers that stand in its channels.
set root_net [output_net u_clkctl_evt.u_clock_or X]
set sinks [loads_of $root_net]
array set region_sinks {band {} orderer {} south {} sram {} array {}}
foreach sink $sinks {
  set inst [$sink getInst]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lassign [$sink getAvgXY] found x y
  } else {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[[$inst getMaster] getType] eq "BLOCK" && [string match gen_slice* [plain_name $inst]]} {
    set region sram
  } elseif {$y > $array_y1} {
    set region band
  } elseif {$x > $array_x1} {
    set region orderer
  } elseif {$y < $array_y0} {
    set region south
  } else {
    set region array
  }
  lappend region_sinks($region) [list $sink $x $y]
}
foreach region {band orderer south} {
  if {[llength $region_sinks($region)] == 0} {
    error "clock tree: no clk_evt sink in the $region region"
  }
  set xs($region) [lmap entry $region_sinks($region) {lindex $entry 1}]
  set ys($region) [lmap entry $region_sinks($region) {lindex $entry 2}]
}

# Branches from the controller
# Each region has its own branch from the root, so the orderer strip and the
# south band take the clock straight from the entry. The band's branch runs
# north beside the array's east edge and then west along the band's middle,
# the shortest way to its far end. Runs that leave the entry eastward first
# clear the keep-out.
set root_box [[$block findInst u_clkctl_evt.u_clock_or] getBBox]
set root_x [$root_box xMin]
set root_y [$root_box yMax]
set clear_y [expr {[lindex $keepout 3] + [um 20]}]
set east_x [expr {$array_x1 + $halo + [um 20]}]
set band_y [median $ys(band)]
set orderer_x [median $xs(orderer)]
set south_y [median $ys(south)]
set band_west [tcl::mathfunc::min {*}$xs(band)]
set south_west [tcl::mathfunc::min {*}$xs(south)]
set orderer_north [tcl::mathfunc::max {*}$ys(orderer)]

# The OR drives one node of buffers beside it, and that node the branches,
# since the inputs of their first nodes would take the OR well over 0.5 ns at
# the slow corner.
set parity($root_net) 0
set root_cell [[ord::get_db] findMaster $::env(CTS_ROOT_CELL)]
set trunk_root [trunk_node root $root_x $root_y $root_net $root_cell $::env(CTS_ROOT_WIDTH)]

# The orderer strip is reached early and waits for the band in any case, so
# it starts from one buffer, which loads the root node far less than a node
# of inverters. The south band's branch also carries the SRAM clock pins up
# the array's channels, nearly as far as the band, so its first node is of
# buffers, whose inputs are light too.
set orderer_lead [trunk_node orderer_lead $root_x $root_y $trunk_root $root_cell 1]

set branches(band) [trunk_run band [list [list $root_x $root_y] [list $root_x $clear_y] [list $east_x $clear_y] \
  [list $east_x $band_y] [list $band_west $band_y]] $trunk_root]
set branches(orderer) [trunk_run orderer [list [list $root_x $root_y] [list $root_x $clear_y] \
  [list $orderer_x $clear_y] [list $orderer_x $orderer_north]] $orderer_lead]
# The log SRAMs fill the south band's middle rows and block met1 to met4
# over most of their area, so the south band's branch passes them in the
# channel between them and the array, where the runs up the array start.
set log_x0 [expr {[tcl::mathfunc::min {*}[lmap box $log_box {lindex $box 0}]] - $halo - [um 10]}]
set log_x1 [expr {[tcl::mathfunc::max {*}[lmap box $log_box {lindex $box 2}]] + $halo + [um 10]}]
set log_y1 [tcl::mathfunc::max {*}[lmap box $log_box {lindex $box 3}]]
set channel_y [expr {($log_y1 + $array_y0) / 2}]
set branches(south) [trunk_run south [list [list $root_x $root_y] [list $root_x $south_y] \
  [list $log_x1 $south_y] [list $log_x1 $channel_y] [list $log_x0 $channel_y] [list $log_x0 $south_y] \
  [list $south_west $south_y]] $trunk_root $root_cell]

# Runs up the array's channels for the SRAM clock pins, each from the point
# of the south band's branch nearest to the channel. Their first nodes are of
# buffers: two nodes of inverters on one segment of the south band's branch
# gave 0.84 ns of slew at ss, against 0.5 ns.
set branches(sram) {}
foreach channel $channels {
  set top 0
  foreach entry $region_sinks(sram) {
    lassign $entry sink x y
    if {abs($x - $channel) < [um 150]} {
      set top [expr {max($top, $y)}]
    }
  }
  if {$top == 0} {
    continue
  }
  lassign [nearest_segment $channel $array_y0 $branches(south)] feed feed_x feed_y
  lappend branches(sram) {*}[trunk_run channel_[llength $branches(sram)] \
    [list [list $feed_x $feed_y] [list $channel $feed_y] [list $channel $top]] $feed $root_cell]
}
lappend branches(sram) {*}$branches(band) {*}$branches(orderer)

# Taps
# One tap for the sinks of each tile of a region, on the point of the
# region's branch nearest to their centre (CTS_TAP_ON_TRUNK, else at the
# centre), and one for each SRAM clock pin on the nearest run of any branch.
set tile [um $::env(CTS_TAP_TILE)]
set taps {}
proc make_tap {name x y feed members} {
  global block tap_cells taps parity
  lassign [clear_of_macros [expr {round($x)}] [expr {round($y)}]] x y
  set tap [odb::dbInst_create $block [lindex $tap_cells $parity($feed)] "clk_evt_trunk_tap_$name"]
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  [$tap findITerm A] connect $feed
  set net [odb::dbNet_create $block "clk_evt_trunk_tap_${name}_net"]
  $net setSigType CLOCK
  [cell_output $tap] connect $net
  foreach sink $members {
    $sink disconnect
    $sink connect $net
  }
  lappend taps [list $tap $net $x $y]
}
set tap_cells [list [[ord::get_db] findMaster $::env(CTS_TAP_CELL)] [[ord::get_db] findMaster $::env(CTS_TAP_INVERTER)]]
foreach region {band orderer south} {
  array unset tiles
  foreach entry $region_sinks($region) {
    lassign $entry sink x y
    lappend tiles([expr {$x / $tile}],[expr {$y / $tile}]) $entry
  }
  foreach key [lsort [array names tiles]] {
    set sum_x 0
    set sum_y 0
    foreach entry $tiles($key) {
      incr sum_x [lindex $entry 1]
      incr sum_y [lindex $entry 2]
    }
    set x [expr {$sum_x / [llength $tiles($key)]}]
    set y [expr {$sum_y / [llength $tiles($key)]}]
    lassign [nearest_segment $x $y $branches($region)] feed feed_x feed_y
    if {$::env(CTS_TAP_ON_TRUNK)} {
      set x $feed_x
      set y $feed_y
    }
    make_tap ${region}_[string map {, _} $key] $x $y $feed [lmap entry $tiles($key) {lindex $entry 0}]
  }
}
foreach entry $region_sinks(sram) {
  lassign $entry sink x y
  make_tap sram_[llength $taps] $x $y [lindex [nearest_segment $x $y $branches(sram)] 0] [list $sink]
}
# Registers in the array's channels, the clk_evt reset's synchronizer at
# the centre hub among them, get taps of their own by tile on the nearest
# run, since below an SRAM's tap they made it the latest
array unset tiles
foreach entry $region_sinks(array) {
  lassign $entry sink x y
  lappend tiles([expr {$x / $tile}],[expr {$y / $tile}]) $entry
}
foreach key [lsort [array names tiles]] {
  set sum_x 0
  set sum_y 0
  foreach entry $tiles($key) {
    incr sum_x [lindex $entry 1]
    incr sum_y [lindex $entry 2]
  }
  set x [expr {$sum_x / [llength $tiles($key)]}]
  set y [expr {$sum_y / [llength $tiles($key)]}]
  lassign [nearest_segment $x $y $branches(sram)] feed feed_x feed_y
  make_tap array_[string map {, _} $key] $feed_x $feed_y $feed [lmap entry $tiles($key) {lindex $entry 0}]
}
$root_net setSigType CLOCK
set tap_nets [lmap tap $taps {lindex $tap 1}]

# Trunk wires get twice the width and spacing on met3 and met4, and the
# trunk stays as built through the tree builder and every repair
create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
set_dont_touch [lmap cell $trunk_cells {plain_name $cell}]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_dont_touch [plain_name $net]
}
set_dont_touch [lmap tap $taps {plain_name [lindex $tap 0]}]

# Nets for the tree builder
# Below each tap, each clock controller and each clock gate, and the scan_clk
# port net, which runs to all three controllers.
set tree_nets {}
set pending $tap_nets
lappend pending [output_net u_clkctl_rx.u_clock_or X] [output_net u_clkmux_ring.u_clock_or X] \
  [[$block findBTerm scan_clk] getNet]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend tree_nets [plain_name $net]
  foreach load [loads_of $net] {
    set inst [$load getInst]
    if {[regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
      # A spare gate drives nothing
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        lappend pending $gated
      }
    }
  }
}

set ::env(CTS_ARGS) [list -clk_nets $tree_nets -sink_clustering_enable -repair_clock_nets]
puts [format "Clock tree: clk_evt trunk of %d buffers, %d taps for %d sinks" \
  [llength $trunk_cells] [llength $tap_nets] [llength $sinks]]
puts "Clock tree: [llength $tree_nets] nets for the tree builder"

# clk_evt trunk and the nets for the tree builder, before clock_tree_synthesis

global block dbu trunk_cell trunk_nets trunk_cells macro_boxes core_box levels taps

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

# Keep-outs for trunk cells: every macro with its halo
set halo [um $::env(SRAM_HALO)]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                              [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# Nearest point outside every macro and inside the core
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

proc trunk_buffer {name x y input {cell ""}} {
  global block trunk_cell trunk_nets trunk_cells
  if {$cell eq ""} {
    set cell $trunk_cell
  }
  lassign [clear_of_macros [expr {round($x)}] [expr {round($y)}]] x y
  set buffer [odb::dbInst_create $block $cell "clk_evt_trunk_$name"]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $block "clk_evt_trunk_${name}_net"]
  $net setSigType CLOCK
  [cell_output $buffer] connect $net
  lappend trunk_nets $net
  lappend trunk_cells $buffer
  return $net
}

# Repeaters on a straight or L-shaped run, x first. Returns the net at the
# far end.
proc trunk_run {name from_x from_y to_x to_y input} {
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set pieces [run_pieces $length]
  set net $input
  for {set piece 1} {$piece < $pieces} {incr piece} {
    set along [expr {double($length) * $piece / $pieces}]
    set run_x [expr {abs($to_x - $from_x)}]
    if {$along <= $run_x} {
      set x [expr {$from_x + ($to_x >= $from_x ? $along : -$along)}]
      set y $from_y
    } else {
      set x $to_x
      set rest [expr {$along - $run_x}]
      set y [expr {$from_y + ($to_y >= $from_y ? $rest : -$rest)}]
    }
    set net [trunk_buffer ${name}_repeater_$piece $x $y $net]
  }
  return $net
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

# Sinks below the controller
set root_net [output_net u_clkctl_evt.u_clock_or X]
set sinks [loads_of $root_net]
set xs {}
set ys {}
foreach sink $sinks {
  set box [[$sink getInst] getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
set x_min [tcl::mathfunc::min {*}$xs]
set x_max [tcl::mathfunc::max {*}$xs]
set y_min [tcl::mathfunc::min {*}$ys]
set y_max [tcl::mathfunc::max {*}$ys]

# Path of the spine from the controller at the south edge to the centre of
# the sinks. An L from the root to the centre crosses the log SRAM and an
# SRAM of the first row, which the router then leads round: in run R34 the
# spine's second piece took 2,135 um of wire for 984 um between its pins.
# The spine follows the channels instead, on the staircase from the root to
# the centre with the fewest bends that passes no macro and keeps off their
# edges.
proc free_point {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}
proc near_macro {x y clearance} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $clearance && $x < $x1 + $clearance && $y > $y0 - $clearance && $y < $y1 + $clearance} {
      return 1
    }
  }
  return 0
}
proc channel_path {from_x from_y to_x to_y} {
  set step [um 10]
  set clearance [um 30]
  set nx [expr {max(1, int(ceil(abs($to_x - $from_x) / double($step))))}]
  set ny [expr {max(1, int(ceil(abs($to_y - $from_y) / double($step))))}]
  set sx [expr {($to_x - $from_x) / double($nx)}]
  set sy [expr {($to_y - $from_y) / double($ny)}]
  # Cost of a path: 100 a bend, 1 a step within the clearance of a macro
  set far 1e9
  for {set i 0} {$i <= $nx} {incr i} {
    for {set j 0} {$j <= $ny} {incr j} {
      set x [expr {$from_x + $i * $sx}]
      set y [expr {$from_y + $j * $sy}]
      set ends [expr {($i == 0 && $j == 0) || ($i == $nx && $j == $ny)}]
      if {!$ends && ![free_point $x $y]} {
        set cost($i,$j,x) $far
        set cost($i,$j,y) $far
        continue
      }
      set penalty [expr {$ends ? 0 : [near_macro $x $y $clearance]}]
      if {$i == 0 && $j == 0} {
        set cost(0,0,x) 0
        set cost(0,0,y) 0
        continue
      }
      set cost($i,$j,x) $far
      set cost($i,$j,y) $far
      if {$i > 0} {
        set cost($i,$j,x) [expr {min($cost([expr {$i - 1}],$j,x), $cost([expr {$i - 1}],$j,y) + 100) + $penalty}]
      }
      if {$j > 0} {
        set cost($i,$j,y) [expr {min($cost($i,[expr {$j - 1}],y), $cost($i,[expr {$j - 1}],x) + 100) + $penalty}]
      }
    }
  }
  if {min($cost($nx,$ny,x), $cost($nx,$ny,y)) >= $far} {
    return {}
  }
  # Back from the end, keeping each bend as a point of the path
  set i $nx
  set j $ny
  set dir [expr {$cost($nx,$ny,x) <= $cost($nx,$ny,y) ? "x" : "y"}]
  set points [list [list $to_x $to_y]]
  while {$i > 0 || $j > 0} {
    if {$dir eq "x"} {
      set before [list [expr {$i - 1}] $j]
    } else {
      set before [list $i [expr {$j - 1}]]
    }
    lassign $before bi bj
    set other [expr {$dir eq "x" ? "y" : "x"}]
    if {$bi == 0 && $bj == 0} {
      set i 0
      set j 0
      break
    }
    if {$cost($bi,$bj,$other) + 100 < $cost($bi,$bj,$dir)} {
      lappend points [list [expr {round($from_x + $bi * $sx)}] [expr {round($from_y + $bj * $sy)}]]
      set dir $other
    }
    set i $bi
    set j $bj
  }
  lappend points [list $from_x $from_y]
  return [lreverse $points]
}

# Repeaters at even steps along a path of straight runs. Returns the net at
# the far end.
proc trunk_path {name points input} {
  set length 0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  set pieces [run_pieces $length]
  set net $input
  for {set piece 1} {$piece < $pieces} {incr piece} {
    set along [expr {double($length) * $piece / $pieces}]
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
      lassign $a ax ay
      lassign $b bx by
      set run [expr {abs($bx - $ax) + abs($by - $ay)}]
      if {$along <= $run} {
        set x [expr {$ax + ($bx > $ax ? $along : ($bx < $ax ? -$along : 0))}]
        set y [expr {$ay + ($by > $ay ? $along : ($by < $ay ? -$along : 0))}]
        break
      }
      set along [expr {$along - $run}]
    }
    set net [trunk_buffer ${name}_repeater_$piece $x $y $net]
  }
  return $net
}

# The centre of the sinks may lie on an SRAM: the path ends beside it, where
# the first node of the H-tree goes
set root_box [[$block findInst u_clkctl_evt.u_clock_or] getBBox]
set root_x [$root_box xMin]
set root_y [$root_box yMax]
set centre_x [expr {($x_min + $x_max) / 2}]
set centre_y [expr {($y_min + $y_max) / 2}]
lassign [clear_of_macros $centre_x $centre_y] spine_x spine_y
set spine_path [channel_path $root_x $root_y $spine_x $spine_y]
if {[llength $spine_path] == 0} {
  set spine_length [expr {abs($centre_x - $root_x) + abs($centre_y - $root_y)}]
} else {
  set spine_length [expr {abs($spine_x - $root_x) + abs($spine_y - $root_y)}]
}

# Stages
# Each run of trunk wire gets enough repeaters that none drives more than
# CTS_TRUNK_SPACING, and every node of the H-tree has a driver for each of
# its two halves. All taps see the same stages, so one buffer in place of
# the first inverter keeps the clock's polarity where their count is odd.
proc run_pieces {length} {
  set spacing [um $::env(CTS_TRUNK_SPACING)]
  return [expr {max(1, int(ceil(double($length) / $spacing)))}]
}
set levels $::env(CTS_TRUNK_LEVELS)
set stages [expr {1 + [run_pieces $spine_length]}]
set width [expr {$x_max - $x_min}]
set height [expr {$y_max - $y_min}]
for {set level 0} {$level < $levels} {incr level} {
  if {$level % 2 == 0} {
    set width [expr {$width / 2.0}]
    incr stages [run_pieces [expr {$width / 2.0}]]
  } else {
    set height [expr {$height / 2.0}]
    incr stages [run_pieces [expr {$height / 2.0}]]
  }
}
set root_cell $trunk_cell
if {[$trunk_cell findMTerm Y] ne "NULL" && $stages % 2 == 1} {
  set root_cell [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)]
}

# Spine from the controller at the south edge to the centre of the sinks
set spine [trunk_buffer root $root_x $root_y $root_net $root_cell]
if {[llength $spine_path] == 0} {
  puts "Clock tree: no path along the channels from the root to the centre, the spine runs as an L"
  set spine [trunk_run spine $root_x $root_y $centre_x $centre_y $spine]
} else {
  puts "Clock tree: spine along [join [lmap point $spine_path {format (%.0f,%.0f) {*}[lmap v $point {expr {$v / double($dbu)}}]}] { to }]"
  set spine [trunk_path spine $spine_path $spine]
}

# Nearest line to a nominal coordinate on which a run from low to high along
# the other axis crosses no macro, within CTS_TRUNK_SHIFT; else the nominal
proc free_line {axis nominal low high} {
  global macro_boxes
  set step [um 10]
  set reach [um $::env(CTS_TRUNK_SHIFT)]
  for {set offset 0} {$offset <= $reach} {incr offset $step} {
    foreach line [list [expr {$nominal - $offset}] [expr {$nominal + $offset}]] {
      set free 1
      foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$axis eq "y"} {
          set crosses [expr {$line > $y0 && $line < $y1 && $high > $x0 && $low < $x1}]
        } else {
          set crosses [expr {$line > $x0 && $line < $x1 && $high > $y0 && $low < $y1}]
        }
        if {$crosses} {
          set free 0
          break
        }
      }
      if {$free} {
        return $line
      }
    }
  }
  return $nominal
}

# H-tree
# Each level halves the region, east and west first, then north and south,
# so every tap lies behind the same stages and nearly the same length of
# wire. A node moves across its runs to the nearest line on which they pass
# no macro, since the router would otherwise lead them round it. The tree
# builder then makes a local tree below each tap.
set taps {}
proc h_tree {name x y width height level input} {
  global taps levels
  if {$level == $levels} {
    set net [trunk_buffer tap_$name $x $y $input]
    lappend taps [list $net $x $y]
    return
  }
  if {$level % 2 == 0} {
    set step [expr {$width / 4.0}]
    set y [free_line y $y [expr {$x - $step}] [expr {$x + $step}]]
    set children [list w [expr {$x - $step}] $y e [expr {$x + $step}] $y]
    set width [expr {$width / 2.0}]
  } else {
    set step [expr {$height / 4.0}]
    set x [free_line x $x [expr {$y - $step}] [expr {$y + $step}]]
    set children [list s $x [expr {$y - $step}] n $x [expr {$y + $step}]]
    set height [expr {$height / 2.0}]
  }
  foreach {side child_x child_y} $children {
    set net [trunk_buffer drive_${name}$side $x $y $input]
    set net [trunk_run ${name}$side $x $y $child_x $child_y $net]
    h_tree ${name}$side $child_x $child_y $width $height [expr {$level + 1}] $net
  }
}
h_tree c $centre_x $centre_y [expr {$x_max - $x_min}] [expr {$y_max - $y_min}] 0 $spine

# Sinks to the nearest tap
foreach sink $sinks x $xs y $ys {
  set best ""
  foreach tap $taps {
    lassign $tap net tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $sink disconnect
  $sink connect $best
}
$root_net setSigType CLOCK

# Dense taps split
# Sinks crowd where the slices' registers stand, so the nearest-tap rule gave
# taps of 1,800 to 3,700 sinks beside taps of a few. The tree builder's first
# level below such a tap is one net of ten buffers over some 500 by 300 um,
# which the tap drives at 0.39 ns of slew, and its local tree took 0.71 to
# 0.87 ns at ss, where taps of 600 to 1,300 sinks took 0.38 to 0.52 ns (run
# R41). A tap of more than CTS_TAP_SINKS sinks is split by halving its sinks
# across the longer side of their box until each share is within the limit,
# and each share gets a tap inverter of its own beside the first, fed from
# the same trunk net, so that every tap still lies behind the same stages.
# Taps at the centres of their shares made the trunk net to them so long and
# so loaded that the last trunk stage and the taps lost what the local trees
# won (run R42b).
proc sink_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc share_sinks {points shares} {
  if {$shares <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set low [expr {$shares / 2}]
  set cut [expr {round(double([llength $sorted]) * $low / $shares)}]
  return [concat [share_sinks [lrange $sorted 0 [expr {$cut - 1}]] $low] \
                 [share_sinks [lrange $sorted $cut end] [expr {$shares - $low}]]]
}
set limit $::env(CTS_TAP_SINKS)
set split_taps {}
foreach tap $taps {
  lassign $tap net tap_x tap_y
  set loads [loads_of $net]
  set shares [expr {int(ceil(double([llength $loads]) / $limit))}]
  if {$shares <= 1} {
    continue
  }
  set points [lmap load $loads {concat [list $load] [sink_point $load]}]
  set groups [share_sinks $points $shares]
  set tap_inst [[$net getFirstOutput] getInst]
  set tap_name [string range [plain_name $tap_inst] [string length clk_evt_trunk_] end]
  set feed [[$tap_inst findITerm A] getNet]
  lassign [$tap_inst getLocation] tap_x tap_y
  for {set index 1} {$index < [llength $groups]} {incr index} {
    set share_net [trunk_buffer ${tap_name}_$index $tap_x $tap_y $feed]
    foreach point [lindex $groups $index] {
      set sink [lindex $point 0]
      $sink disconnect
      $sink connect $share_net
    }
    lappend split_taps [list $share_net $tap_x $tap_y]
  }
  puts [format "Clock tree: %s split into %d taps of %s sinks" [plain_name $tap_inst] [llength $groups] \
    [join [lmap group $groups {llength $group}] ", "]]
}
set taps [concat $taps $split_taps]

# Taps that got no sink go, with the buffers that fed only them
set removed 0
set tap_nets {}
foreach tap $taps {
  set net [lindex $tap 0]
  if {[llength [loads_of $net]] > 0} {
    lappend tap_nets $net
  }
  while {[llength [loads_of $net]] == 0} {
    set driver [[$net getFirstOutput] getInst]
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set trunk_cells [lsearch -all -inline -not -exact $trunk_cells $driver]
    set trunk_nets [lsearch -all -inline -not -exact $trunk_nets $net]
    incr removed
    set net $input
  }
}

# Trunk wires get twice the width and spacing on met3 and met4, and the
# trunk stays as built through the tree builder and every repair
create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
set_dont_touch [lmap cell $trunk_cells {plain_name $cell}]
foreach net $trunk_nets {
  if {$net ni $tap_nets} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_dont_touch [plain_name $net]
  }
}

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

# The tree builder's leaves aim at CTS_LEAF_SLEW at the registers, in place
# of the 0.163 ns that it takes from the libraries, at which a leaf drove 14
# to 19 registers and a tap of 191 needed three levels (run R34). The edges
# at tt must stay within sign-off's 150 ps.
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -sink_clustering_enable -repair_clock_nets \
  -max_slew $::env(CTS_LEAF_SLEW)]
puts [format "Clock tree: clk_evt trunk of %d buffers, %d taps for %d sinks, %d unused buffers removed" \
  [llength $trunk_cells] [llength $tap_nets] [llength $sinks] $removed]
puts "Clock tree: [llength $tree_nets] nets for the tree builder"

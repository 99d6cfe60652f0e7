# Scan chains by location, after global placement, and the scan_en tree
#
# Chain 0 holds the clk_rx domain, chain 1 the clk_ring domain and chains 2
# to 15 the clk_evt domain, cut into strips of equal flop count from west to
# east. Each chain runs north through the west half of its flops and back
# south through the east half, so that both ends lie near the south edge.

global block

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set evt_chains $::env(SCAN_EVT_CHAINS)

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc driver_of {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver eq "NULL" ? "" : $driver}]
}

# Clock domain of a clock net: walk back through buffers, inverters and
# clock gates to the controller that drives it
proc clock_domain {net} {
  global domain_of_net
  set start $net
  while {![info exists domain_of_net($net)]} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "clock net [plain_name $start] does not come from a clock controller"
    }
    set inst [$driver getInst]
    set name [plain_name $inst]
    if {[regexp {^u_clkctl_rx[./]} $name]} {
      set domain_of_net($net) rx
    } elseif {[regexp {^u_clkctl_evt[./]} $name]} {
      set domain_of_net($net) evt
    } elseif {[regexp {^u_clkmux_ring[./]} $name]} {
      set domain_of_net($net) ring
    } else {
      set cell [[$inst getMaster] getName]
      if {[regexp {__s?dlclkp_} $cell]} {
        set input [$inst findITerm CLK]
      } elseif {[regexp {__(clk)?(buf|inv)_} $cell]} {
        set input [$inst findITerm A]
      } else {
        error "clock net [plain_name $start] passes $cell ($name)"
      }
      set net [$input getNet]
      continue
    }
  }
  set domain_of_net($start) $domain_of_net($net)
  return $domain_of_net($net)
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAMs with their halos
proc macro_boxes {} {
  global block
  set halo [expr {round($::env(SRAM_HALO) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  return $boxes
}

proc inside_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return ""
}

# The nearest point beside a macro, for a point inside one
proc legal_point {x y} {
  set box [inside_macro $x $y]
  if {$box eq ""} {
    return [list $x $y]
  }
  lassign $box x0 y0 x1 y1
  set options [list [list [expr {$x - $x0}] [expr {$x0 - 2000}] $y] [list [expr {$x1 - $x}] [expr {$x1 + 2000}] $y] \
    [list [expr {$y - $y0}] $x [expr {$y0 - 2000}]] [list [expr {$y1 - $y}] $x [expr {$y1 + 2000}]]]
  return [lrange [lindex [lsort -integer -index 0 $options] 0] 1 2]
}

# Where a cell will stand after legalization. Global placement leaves some
# cells over an SRAM, and detailed placement then moves them to its edge, up
# to 400 um (run R39), so chains, trees and spare groups take them there.
proc placed_centre {inst} {
  return [legal_point {*}[centre $inst]]
}

set ::macro_boxes [macro_boxes]

# Port 0 read registers go beside their SRAM pins first, so that the chains,
# trees and spare groups see them where they will stay
source [file join [file dirname [info script]] read_registers.tcl]

# North through the west half, south through the east half
proc order_chain {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  set order {}
  foreach entry [concat $west $east] {
    lappend order [lindex $entry 0]
  }
  return $order
}

proc first_stage {inst} {
  return [regexp {\.stage1_q(\[\d+\])?(\$|$)} [plain_name $inst]]
}

# Flops that send data to another clock domain must not end a chain either:
# the crossings check wants their outputs to reach only the other domain
proc crossing_source {inst} {
  set name [plain_name $inst]
  return [regexp {^(u_ebuf\.(wr_gray_q|wr_running_q|storage_q)|u_decoder\.out_valid_q|u_ring\.req(_write|_addr|_wdata)?|u_regfile\.(ack|evt_alive|ack_rdata|ack_error))(\[|\$|$)} $name]
}

proc bad_chain_end {inst} {
  return [expr {[first_stage $inst] || [crossing_source $inst]}]
}

# Scan flops by domain, as {inst x y}
set members(rx) {}
set members(ring) {}
set members(evt) {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  lassign [placed_centre $inst] x y
  lappend members([clock_domain [[$inst findITerm CLK] getNet]]) [list $inst $x $y]
}
puts "Scan: clk_rx [llength $members(rx)], clk_ring [llength $members(ring)], clk_evt [llength $members(evt)] flops"

set chain_flops(0) [order_chain $members(rx)]
set chain_flops(1) [order_chain $members(ring)]
set evt [lsort -integer -index 1 $members(evt)]
for {set strip 0} {$strip < $evt_chains} {incr strip} {
  set first [expr {$strip * [llength $evt] / $evt_chains}]
  set last [expr {($strip + 1) * [llength $evt] / $evt_chains - 1}]
  set chain_flops([expr {$chains - $evt_chains + $strip}]) [order_chain [lrange $evt $first $last]]
}

# A synchronizer's first stage must not end a chain: the scan output would
# then sample a flop that can go metastable in functional mode. Nor may a
# crossing's source, as above.
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops $chain_flops($chain)
  if {[llength $flops] == 0} {
    error "scan chain $chain has no flops"
  }
  if {[bad_chain_end [lindex $flops end]]} {
    for {set index [expr {[llength $flops] - 2}]} {$index >= 0} {incr index -1} {
      if {![bad_chain_end [lindex $flops $index]]} {
        break
      }
    }
    if {$index < 0} {
      error "scan chain $chain holds only synchronizer first stages and crossing sources"
    }
    set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
    set chain_flops($chain) $flops
  }
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block "[plain_name $inst]_$pin"]
  }
  return [$iterm getNet]
}

proc new_buffer {name cell x y} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Stitch
# scan_in drives the first flop through a port buffer, and the last flop
# drives scan_out through another. Each scan_out was tied low in the RTL.
set row_y [[$block getCoreArea] yMin]
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops $chain_flops($chain)

  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_x [[$port getBBox] xMin]
  if {[$port getNet] eq "NULL"} {
    $port connect [odb::dbNet_create $block "scan_in\[$chain\]"]
  }
  # The hold rounds of the ECO, at the fast corner, downsized this buffer
  # below a hold buffer 335 um away, to 0.90 ns of slew at ss (run R39b)
  set buffer [new_buffer "scan_in_buffer_$chain" sky130_fd_sc_hd__buf_4 $port_x $row_y]
  [$buffer findITerm A] connect [$port getNet]
  set previous [output_net $buffer X]
  $buffer setDoNotTouch 1

  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst Q]
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  if {$tied ne "NULL" && [llength [$tied getITerms]] + [llength [$tied getBTerms]] <= 1} {
    foreach iterm [$tied getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied
  }
  set buffer [new_buffer "scan_out_buffer_$chain" sky130_fd_sc_hd__buf_2 [[$port getBBox] xMin] $row_y]
  [$buffer findITerm A] connect $previous
  set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  $port connect $out_net
  [$buffer findITerm X] connect $out_net

  puts [format "Scan: chain %2d  %5d flops  first %s  last %s" $chain [llength $flops] \
    [plain_name [lindex $flops 0]] [plain_name [lindex $flops end]]]
}

# Buffer trees for scan_en and the domain resets
# Any buffers on the net go, but for a kept port buffer, and the pins behind
# it get a tree by location: leaf buffers serve the pins of one tile each and
# sit at their centre, and a second level does the same for the leaf
# buffers. The resizer sizes and repairs the trees afterwards. Left to the
# resizer alone, a reset reached the far registers through 50 cells. A reset
# tree's buffer whose centre falls on an SRAM goes to the nearest side of it,
# since legalization moved one below the east log SRAM, 470 um from its
# parent and its sinks (run R37).
proc buffer_level {sinks tile cell prefix} {
  global block
  set tile [expr {round($tile * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  array set groups {}
  foreach sink $sinks {
    lassign [placed_centre [$sink getInst]] x y
    set key "[expr {$x / $tile}],[expr {$y / $tile}]"
    lappend groups($key) $sink
  }
  set inputs {}
  set count 0
  foreach key [lsort [array names groups]] {
    set sum_x 0
    set sum_y 0
    foreach sink $groups($key) {
      lassign [placed_centre [$sink getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set members [llength $groups($key)]
    set x [expr {$sum_x / $members}]
    set y [expr {$sum_y / $members}]
    lassign [legal_point $x $y] x y
    set buffer [new_buffer "${prefix}_$count" $cell $x $y]
    lappend ::tree_buffers $buffer
    set net [odb::dbNet_create $block "${prefix}_net_$count"]
    [$buffer findITerm X] connect $net
    foreach sink $groups($key) {
      $sink disconnect
      $sink connect $net
    }
    lappend inputs [$buffer findITerm A]
    incr count
  }
  return $inputs
}

# Pins behind a net, through plain buffers and inverters, which are removed.
# Each pin comes with the parity of the inversions on its way.
proc unbuffered_sinks {net parity} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {__(clk)?(buf|bufbuf|inv|bufinv)_\d+$} $cell -> clock kind] && ![$inst isDoNotTouch]} {
      set buffer [expr {$kind in {buf bufbuf}}]
      set out [[$inst findITerm [expr {$buffer ? "X" : "Y"}]] getNet]
      set next [expr {$buffer ? $parity : 1 - $parity}]
      set sinks [concat $sinks [unbuffered_sinks $out $next]]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
    } else {
      lappend sinks [list $iterm $parity]
    }
  }
  return $sinks
}

# Trunk of a reset tree
# The top of the tree is an H of repeater chains: from the root's driver to a
# hub in the middle of the tree, and from there to a hub in each quadrant,
# which drives a chain of its own to each of the tree's top buffers there.
# Repeaters stand every spacing um along each chain, outside the SRAMs and
# their halos. One hub net to all top buffers of a quadrant was buffered by
# repair as a chain that passed every one of them, and the far buffer's
# registers missed recovery by 0.64 ns (run R37).
# Repeaters from one point to another, x first, driven by net. Returns the
# net that reaches the far end.
proc repeater_chain {net x0 y0 x1 y1 prefix} {
  global block
  set step [expr {round($::trunk_spacing * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count 0
  for {set at $step} {$at < $length - $step / 2} {incr at $step} {
    if {$at <= abs($x1 - $x0)} {
      set x [expr {$x0 + ($x1 > $x0 ? $at : -$at)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($at - abs($x1 - $x0))}]
    }
    if {[inside_macro $x $y] ne ""} {
      continue
    }
    set repeater [new_buffer ${prefix}_$count sky130_fd_sc_hd__buf_16 $x $y]
    lappend ::tree_buffers $repeater
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block ${prefix}_net_$count]
    [$repeater findITerm X] connect $net
    incr count
  }
  return $net
}

proc hub {net inputs x y name} {
  global block
  lassign [legal_point $x $y] x y
  set buffer [new_buffer $name sky130_fd_sc_hd__buf_16 $x $y]
  lappend ::tree_buffers $buffer
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm X] connect $out
  set count 0
  foreach input $inputs {
    lassign [centre [$input getInst]] to_x to_y
    $input connect [repeater_chain $out $x $y $to_x $to_y ${name}_to_$count]
    incr count
  }
  return [list $x $y]
}

proc mean_point {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# The driver of the root and the flops of the synchronizer behind it move
# from their reset pin to the centre hub, so that the release starts in the
# middle of its registers. From the pin at the south edge, the spine alone
# took 2.3 ns of the recovery path (run R16). The test-mode path from the pin
# through the bypass mux keeps its length.
proc move_root {root x y} {
  set driver [[driver_of $root] getInst]
  set moved [list $driver]
  set pending [list $driver]
  while {[llength $pending] > 0} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || $pin in {CLK SCD SCE RESET_B SET_B} || [$iterm getNet] eq "NULL"} {
        continue
      }
      # Buffers that synthesis put between the flops and the root's driver
      # go with them, or the release crosses the die through them
      set chain {}
      set source [driver_of [$iterm getNet]]
      while {$source ne "" && [regexp {__(clk)?(buf|bufbuf|inv|bufinv)_\d+$} [[[$source getInst] getMaster] getName]]} {
        lappend chain [$source getInst]
        set source [driver_of [[[$source getInst] findITerm A] getNet]]
      }
      if {$source ne "" && [[[$source getInst] getMaster] isSequential] && [$source getInst] ni $moved} {
        lappend moved {*}$chain [$source getInst]
        lappend pending [$source getInst]
      }
    }
  }
  foreach inst $moved {
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
  }
  puts "Scan: [llength $moved] cells at the root of [$root getName] moved to the centre hub"
}

proc trunk {root inputs prefix} {
  global block
  set core [$block getCoreArea]
  set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
  array set quadrants {}
  foreach input $inputs {
    lassign [centre [$input getInst]] x y
    lappend quadrants([expr {$x < $middle_x}][expr {$y < $middle_y}]) $input
  }
  set centre_point [mean_point [lmap input $inputs {$input getInst}]]
  lassign [legal_point {*}$centre_point] centre_x centre_y
  move_root $root $centre_x $centre_y
  set centre_net [odb::dbNet_create $block ${prefix}_centre_in]
  lassign [hub $centre_net {} $centre_x $centre_y ${prefix}_centre] centre_x centre_y
  set centre_out [[[$block findInst ${prefix}_centre] findITerm X] getNet]
  foreach quadrant [lsort [array names quadrants]] {
    set members $quadrants($quadrant)
    lassign [legal_point {*}[mean_point [lmap input $members {$input getInst}]]] x y
    set net [repeater_chain $centre_out $centre_x $centre_y $x $y ${prefix}_chain_$quadrant]
    hub $net $members $x $y ${prefix}_hub_$quadrant
  }
  lassign [centre [[driver_of $root] getInst]] x y
  set net [repeater_chain $root $x $y $centre_x $centre_y ${prefix}_spine]
  foreach iterm [$centre_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbNet_destroy $centre_net
}

# A tree of buffer levels, each given as a tile size and a cell. Pins that
# the old buffering reached inverted get an inverter at the root and a tree
# of their own.
proc buffer_tree {root levels prefix} {
  global block
  set direct {}
  set inverted {}
  foreach sink [unbuffered_sinks $root 0] {
    lassign $sink iterm parity
    if {$parity} {
      lappend inverted $iterm
    } else {
      lappend direct $iterm
    }
  }
  set pins [llength $direct]
  set counts {}
  foreach {tile cell} $levels {
    set direct [buffer_level $direct $tile $cell ${prefix}_[llength $counts]]
    lappend counts [llength $direct]
  }
  if {[info exists ::trunk_spacing]} {
    trunk $root $direct $prefix
  } else {
    foreach input $direct {
      $input connect $root
    }
  }
  if {[llength $inverted] > 0} {
    lassign [centre [[driver_of $root] getInst]] x y
    set inverter [new_buffer ${prefix}_invert sky130_fd_sc_hd__inv_8 $x $y]
    set net [odb::dbNet_create $block ${prefix}_inverted]
    [$inverter findITerm A] connect $root
    [$inverter findITerm Y] connect $net
    set level 0
    foreach {tile cell} $levels {
      set inverted [buffer_level $inverted $tile $cell ${prefix}_inverted_$level]
      incr level
    }
    foreach input $inverted {
      $input connect $net
    }
  }
  if {$::keep_tree} {
    foreach buffer $::tree_buffers {
      $buffer setDoNotTouch 1
    }
  }
  set ::tree_buffers {}
  puts "Scan: [$root getName] drives [join [lreverse $counts] { then }] buffers for $pins pins"
}

set port [$block findBTerm scan_en]
set root [$port getNet]
$root setDoNotTouch 0
set loads {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set first [lindex $loads 0]
if {[llength $loads] == 1 && [[$first getInst] isDoNotTouch]} {
  set root [[[$first getInst] findITerm X] getNet]
} else {
  set buffer [new_buffer scan_en_port_buffer sky130_fd_sc_hd__buf_16 [[$port getBBox] xMin] $row_y]
  set net [odb::dbNet_create $block scan_en_buffered]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $root
  [$buffer findITerm X] connect $net
  set root $net
}
set ::keep_tree 0
set ::tree_buffers {}
buffer_tree $root {200 sky130_fd_sc_hd__buf_8 700 sky130_fd_sc_hd__buf_16} scan_en

# Reset trees
# A domain reset reaches every register of its domain and is timed for
# recovery in one cycle. Repair at the floorplan has already split each reset
# over buffers and inverter pairs, so the registers are counted at the net
# ahead of them. Each net of the tree spans one tile of its level, and the
# top buffers hang on a trunk. Left to the resizer, the clk_evt reset reached
# the channel band through 35 buffers, and a root net across the die became
# a chain through all four quadrants (runs R11 and R14), so the resizer may
# buffer the tree's nets but not remove or resize its buffers.
proc buffer_root {net} {
  while {[set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    if {![regexp {__(clk)?(buf|bufbuf|inv|bufinv)_\d+$} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

array set resets {}
foreach inst [$block getInsts] {
  foreach pin {RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      incr resets([[buffer_root [$iterm getNet]] getName])
    }
  }
}
set reset_levels {100 sky130_fd_sc_hd__buf_8 300 sky130_fd_sc_hd__buf_12 900 sky130_fd_sc_hd__buf_16}
set ::keep_tree 1
set ::trunk_spacing 400
set count 0
foreach root [lsort [array names resets]] {
  if {$resets($root) > 1000} {
    buffer_tree [$block findNet $root] $reset_levels reset_$count
    incr count
  }
}

# Spare cells
source $::env(SPARE_CELLS_TCL)

# Floorplan and scan targets of balaton_evr on a placed DEF
#
# Run by openroad with LEFS, DEF and SETTINGS (the flow's config.mk) in the
# environment. Prints one line per check and exits 1 if any fails.

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# Flow settings, from the lines "export NAME = value" of config.mk
set settings [open $::env(SETTINGS)]
while {[gets $settings line] >= 0} {
  if {[regexp {^export\s+(\w+)\s*=\s*(\S+)\s*$} $line -> name value]} {
    set setting($name) $value
  }
}
close $settings

set failures 0
proc result {ok text} {
  global failures
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc overlap {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_w [$die xMax]
set die_h [$die yMax]

# PLL keep-out: the south-east corner, one share of each side
set keepout_x0 [expr {$die_w - $die_w / $setting(KEEPOUT_PART)}]
set keepout_y1 [expr {$die_h / $setting(KEEPOUT_PART)}]
set keepout [list $keepout_x0 0 $die_w $keepout_y1]

# Macros and standard cells
set srams {}
set cell_area 0
set cells_in_keepout {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master getType] eq "BLOCK"} {
    lappend srams $inst
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  if {[overlap $box {*}$keepout]} {
    lappend cells_in_keepout [plain_name $inst]
  }
}

# Utilization of the area open to the placer, as the specification defines
# it: the core less the SRAMs with their halos, the wire channels and the
# keep-out
# An SRAM moved off its halo stops the measure, and then fails the check
# without stopping the others.
source [file join [file dirname [info script]] open_area.tcl]
if {[catch {
  set placeable [open_area $block]
  set core_box [box_of [$block getCoreArea]]
  set halos [dict values [sram_halos $block]]
  set channel_area [expr {[union_area [concat $halos [wire_channels $block]] $core_box] - [union_area $halos $core_box]}]
} message]} {
  result 0 "utilization not measured: $message"
} else {
  set utilization [expr {100.0 * $cell_area / $placeable}]
  set low $setting(FLOORPLAN_UTILIZATION)
  set high $setting(ROUTED_UTILIZATION_LIMIT)
  result [expr {$utilization >= $low - 1.0 && $utilization <= $high && $channel_area > 0}] \
    [format "utilization %.1f%% of the area open to the placer (%.3f mm2, wire channels %.3f mm2), within %s%% to %s%%" \
      $utilization [expr {$placeable / $dbu / $dbu / 1e6}] [expr {$channel_area / $dbu / $dbu / 1e6}] $low $high]
}

set area [expr {double($die_w) * $die_h / $dbu / $dbu}]
set aspect [expr {double($die_w) / $die_h}]
result [expr {$area <= $setting(FLOORPLAN_MAX_AREA) && abs($aspect - $setting(FLOORPLAN_ASPECT)) < 0.02}] \
  [format "die %.1f x %.1f um, %.3f mm2, aspect %.3f" [um $die_w] [um $die_h] [expr {$area / 1e6}] $aspect]

# Keep-out: no cell, no wire of any net, an obstruction on every layer
result [expr {[llength $cells_in_keepout] == 0}] \
  "keep-out free of cells ([llength $cells_in_keepout] inside[expr {[llength $cells_in_keepout] ? ", first [lindex $cells_in_keepout 0]" : ""}])"

set wires_in_keepout 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[overlap $shape {*}$keepout]} {
        incr wires_in_keepout
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set box [$wire getBBox]
    if {$box ne "NULL" && [overlap $box {*}$keepout]} {
      incr wires_in_keepout
    }
  }
}
result [expr {$wires_in_keepout == 0}] "keep-out free of routing and power grid ($wires_in_keepout shapes inside)"

set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $keepout_x0 && [$box yMin] <= 0 && [$box xMax] >= $die_w && [$box yMax] >= $keepout_y1} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set missing {}
foreach layer {li1 met1 met2 met3 met4 met5} {
  if {$layer ni $blocked} {
    lappend missing $layer
  }
}
result [expr {[llength $missing] == 0}] "keep-out obstructed on li1 to met5[expr {[llength $missing] ? " (missing $missing)" : ""}]"

# Pins
proc side {bterm} {
  global die_w die_h
  set box [$bterm getBBox]
  if {[$box yMax] >= $die_h} { return north }
  if {[$box yMin] <= 0}      { return south }
  if {[$box xMin] <= 0}      { return west }
  if {[$box xMax] >= $die_w} { return east }
  return inside
}

set wrong {}
set trig_pins {}
proc supply {bterm} {
  set net [$bterm getNet]
  return [expr {$net ne "NULL" && [$net getSigType] in {POWER GROUND}}]
}

foreach bterm [$block getBTerms] {
  set name [plain_name $bterm]
  if {[supply $bterm]} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend wrong "$name unplaced"
    continue
  }
  set box [$bterm getBBox]
  set where [side $bterm]
  if {[regexp {^(rx_data|rx_k)} $name] || $name eq "clk_rx"} {
    set want west
    if {$where eq "west" && [$box yMax] > $die_h / 2} {
      lappend wrong "$name in the upper half of the west edge"
    }
  } elseif {[regexp {^trig_(pulse|code)\[(\d+)\]$} $name -> kind bit]} {
    set want north
    set channel [expr {$kind eq "pulse" ? $bit : $bit / 6}]
    lappend trig_pins [list [$box xMin] $channel $name]
  } elseif {[regexp {^(ring_|ilk_|scan_|test_|evt_pll_locked|clk_evt|clk_ring|.*_rst_n)} $name]} {
    set want south
  } else {
    set want unknown
  }
  if {$where ne $want} {
    lappend wrong "$name on $where, planned $want"
  } elseif {$where eq "south" && [$box xMax] > $keepout_x0} {
    lappend wrong "$name in front of the keep-out"
  }
}
result [expr {[llength $wrong] == 0}] "pins on their edges[expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}]"

set clk_evt [[$block findBTerm clk_evt] getBBox]
set gap [expr {$keepout_x0 - [$clk_evt xMax]}]
result [expr {$gap >= 0 && $gap <= 100 * $dbu}] [format "clk_evt %.1f um west of the keep-out" [um $gap]]

set order [lsort -integer -index 0 $trig_pins]
set previous -1
set out_of_order {}
foreach pin $order {
  lassign $pin x channel name
  if {$channel < $previous} {
    lappend out_of_order $name
  }
  set previous [expr {max($previous, $channel)}]
}
result [expr {[llength $out_of_order] == 0 && [llength $order] == 7 * [llength [get_ports trig_pulse*]]}] \
  "trigger pins in channel order from the west, [llength $order] pins[expr {[llength $out_of_order] ? ", out of order: [lrange $out_of_order 0 4]" : ""}]"

# SRAMs: each port's data pins face the logic planned for them, and no SRAM
# side lies closer than the channel minimum to a die edge or the keep-out
proc pin_side {inst pin} {
  set box [$inst getBBox]
  set iterm [$inst findITerm $pin]
  set shape [lindex [lindex [$iterm getGeometries] 0] 1]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2 - [$box xMin]}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2 - [$box yMin]}]
  set distances [list west $x east [expr {[$box getDX] - $x}] south $y north [expr {[$box getDY] - $y}]]
  set nearest ""
  foreach {edge distance} $distances {
    if {$nearest eq "" || $distance < $best} {
      set nearest $edge
      set best $distance
    }
  }
  return $nearest
}

set misplaced {}
set channel_min [expr {$setting(EDGE_CHANNEL_MIN) * $dbu}]
foreach inst $srams {
  set name [plain_name $inst]
  set box [$inst getBBox]
  if {[regexp {^gen_slice} $name]} {
    set planned {din0[0] south dout1[0] north addr1[3] east}
  } else {
    set planned {din0[0] north dout1[0] south addr0[4] east}
  }
  foreach {pin edge} $planned {
    set found [pin_side $inst $pin]
    if {$found ne $edge} {
      lappend misplaced "$name $pin faces $found"
    }
  }
  set edges [list [expr {[$box xMin] - [$die xMin]}] [expr {[$die xMax] - [$box xMax]}] \
    [expr {[$box yMin] - [$die yMin]}] [expr {[$die yMax] - [$box yMax]}]]
  if {[$box xMax] > $keepout_x0 - $channel_min} {
    lappend edges [expr {[$box yMin] - $keepout_y1}]
  }
  if {[$box yMin] < $keepout_y1 + $channel_min} {
    lappend edges [expr {$keepout_x0 - [$box xMax]}]
  }
  foreach distance $edges {
    if {$distance < $channel_min} {
      lappend misplaced [format "%s %.1f um from a die edge or the keep-out" $name [um $distance]]
      break
    }
  }
}
result [expr {[llength $misplaced] == 0 && [llength $srams] > 0}] \
  "[llength $srams] SRAMs oriented to their logic with channels of $setting(EDGE_CHANNEL_MIN) um[expr {[llength $misplaced] ? ": [lrange $misplaced 0 3]" : ""}]"

# Scan chains
# Clock domain of a clock net, by walking back to its controller. Nets on
# the way are remembered, since every flop of a domain shares them.
proc clock_domain {net} {
  global domain_of_net
  set walked {}
  set domain none
  while {$net ne "NULL"} {
    if {[info exists domain_of_net($net)]} {
      set domain $domain_of_net($net)
      break
    }
    lappend walked $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set name [plain_name $inst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^u_clkctl_rx[./]} $name]} {
      set domain rx
      break
    } elseif {[regexp {^u_clkctl_evt[./]} $name]} {
      set domain evt
      break
    } elseif {[regexp {^u_clkmux_ring[./]} $name]} {
      set domain ring
      break
    } elseif {[regexp {__s?dlclkp_} $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv)_} $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  foreach net $walked {
    set domain_of_net($net) $domain
  }
  return $domain
}

# Scan flops and scan_out ports that a net reaches, through buffers and the
# inverter pairs of timing repair
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend loads $inst
    } elseif {[regexp {__(buf|bufbuf|clkbuf|bufinv|dlygate\w*|dlymetal\w*|clkdlybuf\w*|inv|clkinv)_\d+$} $cell]} {
      set output [expr {[[$inst getMaster] findMTerm Y] eq "NULL" ? "X" : "Y"}]
      set out [[$inst findITerm $output] getNet]
      if {$out ne "NULL"} {
        set loads [concat $loads [scan_loads $out]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [plain_name $bterm]]} {
      lappend loads $bterm
    }
  }
  return $loads
}

# Spare scan flops stay out of the chains
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![string match spare_* [plain_name $inst]]} {
    incr scan_flops
  }
}

set chains $setting(SCAN_CHAINS)
set evt_first [expr {$chains - $setting(SCAN_EVT_CHAINS)}]
set chain_faults {}
set stitched 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] unconnected"
    continue
  }
  set want [expr {$chain == 0 ? "rx" : $chain == 1 ? "ring" : "evt"}]
  set net [$port getNet]
  set length 0
  set last ""
  set ended ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_faults "chain $chain splits or stops after $length flops ([llength $loads] loads)"
      break
    }
    set next [lindex $loads 0]
    if {[string match *dbBTerm* $next]} {
      set ended [plain_name $next]
      break
    }
    incr length
    set last $next
    set domain [clock_domain [[$next findITerm CLK] getNet]]
    if {$domain ne $want} {
      lappend chain_faults "chain $chain holds [plain_name $next] of domain $domain"
      break
    }
    set net [[$next findITerm Q] getNet]
    if {$net eq "NULL" || $length > $scan_flops} {
      lappend chain_faults "chain $chain broken at [plain_name $next]"
      break
    }
  }
  if {$ended ne "" && $ended ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain ends on $ended"
  }
  if {$last ne "" && [regexp {\.stage1_q(\[\d+\])?(\$|$)} [plain_name $last]]} {
    lappend chain_faults "chain $chain ends on the synchronizer first stage [plain_name $last]"
  }
  incr stitched $length
}
result [expr {[llength $chain_faults] == 0 && $stitched == $scan_flops}] \
  "$chains scan chains by domain hold $stitched of $scan_flops scan flops[expr {[llength $chain_faults] ? ": [lrange $chain_faults 0 3]" : ""}]"

# Routing layers: signals on met4 at most, and the flow held to that. The
# signal wiring of a routed DEF is read from its NETS section as text.
set top_level [[$tech findLayer $setting(MAX_ROUTING_LAYER)] getRoutingLevel]
set high_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
    lappend high_layers [$layer getName]
  }
}
set high_shapes 0
foreach bterm [$block getBTerms] {
  if {[supply $bterm]} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in $high_layers} {
        incr high_shapes
      }
    }
  }
}
set def [open $::env(DEF)]
set in_nets 0
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets} {
    foreach layer $high_layers {
      if {[regexp "(ROUTED|NEW|FIXED|COVER) $layer " $line]} {
        incr high_shapes
      }
    }
  }
}
close $def
result [expr {$setting(MAX_ROUTING_LAYER) eq "met4" && $high_shapes == 0}] \
  "signals on li1 to $setting(MAX_ROUTING_LAYER) ($high_shapes signal shapes on [join $high_layers {, }])"

if {$failures > 0} {
  puts "FAIL  floorplan check: $failures of the checks above failed"
  exit 1
}
puts "PASS  floorplan check"

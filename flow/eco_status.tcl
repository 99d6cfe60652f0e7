# Release 1.3 netlist change on release 1.1's routed layout: STATUS[7],
# permit down in shot
#
# The new logic is taken from spare gates near the register file readback,
# placed on them together so that no net is too long for its driver. The
# register is a spare flop (ECO_FLOP=spare) or a new scan flop in free sites
# beside the readback (ECO_FLOP=new). Nets that lose a pin lose their wires,
# nets that only gain a pin keep them, and every changed net is listed for
# the routing step.

read_db $::env(ECO_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set library sky130_fd_sc_hd
set flop_mode $::env(ECO_FLOP)
set region $::env(ECO_SPARE_REGION)

proc plain {object} {
  return [string map {\\ ""} [$object getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc um {value} {
  global dbu
  return [format %.1f [expr {double($value) / $dbu}]]
}

proc point_um {point} {
  return "([um [lindex $point 0]], [um [lindex $point 1]])"
}

# Instances by plain name, registers by their RTL name
array set by_name {}
foreach inst [$block getInsts] {
  set by_name([plain $inst]) $inst
}

proc register {name} {
  global by_name
  set pattern [string map {\[ \\\[ \] \\\] * \\* ? \\?} $name]
  set found [array names by_name "${pattern}\$*"]
  if {[llength $found] != 1} {
    error "ECO: register $name matches [llength $found] cells"
  }
  return $by_name([lindex $found 0])
}

proc has_met4 {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getName] eq "met4"} {
      return 1
    }
  }
  return 0
}

proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  error "ECO: net [plain $net] has no driver"
}

# A register's value, or its complement, as a net: the Q net or a net up to
# three buffers or inverters behind it, the one that passes nearest to the
# point. Such a net only gains a pin and keeps its wire.
proc copies {net polarity depth} {
  set found [list [list $net $polarity]]
  if {$depth == 0} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {__(inv|clkinv)_\d+$} $cell]} {
      set flip 1
    } elseif {[regexp {__(buf|clkbuf)_\d+$} $cell]} {
      set flip 0
    } else {
      continue
    }
    set output [$inst findITerm [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "X"}]]
    set next [$output getNet]
    if {$next eq "NULL"} {
      continue
    }
    lappend found {*}[copies $next [expr {$polarity ^ $flip}] [expr {$depth - 1}]]
  }
  return $found
}

proc net_point {net point} {
  set best ""
  foreach iterm [$net getITerms] {
    set here [centre [$iterm getInst]]
    if {$best eq "" || [distance $here $point] < [distance $best $point]} {
      set best $here
    }
  }
  return $best
}

# Weak drivers are costly to extend, so a copy driven by a small cell counts
# its distance three times. A copy with met4 wire counts 1 mm more, since a
# branch from it may need a via to met4, which is held.
proc drive_factor {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set cell [[[$iterm getInst] getMaster] getName]
      if {[regexp {_(\d+)$} $cell -> size]} {
        return [expr {$size <= 1 ? 3.0 : ($size == 2 ? 1.5 : 1.0)}]
      }
    }
  }
  return 1.0
}

array set literal_copies {}
proc literal_choice {literal point} {
  global literal_copies
  if {![info exists literal_copies($literal)]} {
    set polarity [string equal [string index $literal 0] "!"]
    set name [string trimleft $literal "!"]
    set q [[register $name] findITerm Q]
    set found {}
    foreach entry [copies [$q getNet] 0 3] {
      lassign $entry net value
      if {$value == $polarity} {
        lappend found [list $net [drive_factor $net] [has_met4 $net]]
      }
    }
    if {[llength $found] == 0} {
      error "ECO: no net carries $literal"
    }
    set literal_copies($literal) $found
  }
  set best ""
  foreach entry $literal_copies($literal) {
    lassign $entry net factor met4
    set cost [expr {$factor * [distance [net_point $net $point] $point] + $met4 * 1000000}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $net $cost]
    }
  }
  return $best
}

proc literal_net {literal point} {
  return [lindex [literal_choice $literal $point] 0]
}

# Changed nets: wires to remove, and all to route
array set changed {}
array set unwired {}
proc touch {net {remove 0}} {
  global changed unwired
  set changed([plain $net]) $net
  if {$remove} {
    set unwired([plain $net]) $net
  }
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {$old eq $net} {
      return
    }
    touch $old 1
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  # Clock and reset tree nets are dont_touch against repair, not against us
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  touch $net
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "ECO: net $name exists"
  }
  touch $net
  return $net
}

# Spares
# A spare is free while its output is open. The nearest free one of a kind
# in the region is taken.
proc spare {kind point} {
  global block region used
  set best ""
  foreach inst [$block getInsts] {
    set name [plain $inst]
    if {![regexp "^spare_${region}_\\d+_${kind}_\\d+\$" $name] || [info exists used($name)]} {
      continue
    }
    set cost [distance [centre $inst] $point]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $inst $cost]
    }
  }
  if {$best eq ""} {
    error "ECO: no free spare $kind in region $region"
  }
  set inst [lindex $best 0]
  set used([plain $inst]) 1
  $inst setDoNotTouch 0
  return $inst
}

# Signals of the change: register literals resolve to nets near the point
# where they are used, new nets are made once
array set signal_net {}
array set signal_point {}
proc signal {name point} {
  global signal_net
  if {[info exists signal_net($name)]} {
    return $signal_net($name)
  }
  if {[regexp {^!?u_} $name]} {
    return [literal_net $name $point]
  }
  set signal_net($name) [new_net eco_status_$name]
  return $signal_net($name)
}


# Gates are declared first, then placed on spares together by annealing:
# each step moves a gate to another free spare of its kind, or swaps two,
# and the weighted length of the nets decides. A weak driver (nor2, a21oi)
# weighs more, since the 0.5 ns slew limit binds it first on a long net.
set gates {}
array set fixed_sinks {}
proc gate {kind pins output {sinks {}}} {
  global gates fixed_sinks
  lappend gates [list $kind $pins $output]
  foreach sink $sinks {
    lappend fixed_sinks($output) $sink
  }
}

set drive_weight {nor2 2.7 a21oi 2.7 nand2 1.8 mux2 1.1 inv 1.0 buf 1.0}

proc span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# A net's length by the weight of its driver, with wire beyond 220 um over
# that weight counted eleven times: at the slow corner a buf_2 reaches about
# 0.45 ns of slew on 220 um, and a nor2_2 on a third of that.
# A branch on an existing net weighs 3, since its driver may be a small cell
# that also serves the rest of the design.
proc length_cost {factor length} {
  set limit [expr {220000 / $factor}]
  set over [expr {max(0, $length - $limit)}]
  return [expr {$factor * ($length + 10 * $over)}]
}

# Cost of one placement of every gate, a list of spare centres by gate
proc placement_cost {places} {
  global gates drive_weight fixed_sinks signal_point focus
  array set pins {}
  array set weight {}
  set cost 0.0
  set index 0
  foreach entry $gates {
    lassign $entry kind inputs output
    set here [lindex $places $index]
    lappend pins($output) $here
    set weight($output) [dict get $drive_weight $kind]
    foreach {pin name} $inputs {
      if {[regexp {^!?u_} $name]} {
        set cost [expr {$cost + [length_cost 3.0 [lindex [literal_choice $name $here] 1]]}]
      } else {
        lappend pins($name) $here
      }
    }
    incr index
  }
  foreach name [array names pins] {
    set points $pins($name)
    if {[info exists fixed_sinks($name)]} {
      lappend points {*}$fixed_sinks($name)
    }
    if {[info exists signal_point($name)]} {
      lappend points $signal_point($name)
    }
    global net_weight
    if {[info exists net_weight($name)]} {
      set factor $net_weight($name)
    } else {
      set factor [expr {[info exists weight($name)] ? $weight($name) : 1.2}]
    }
    set cost [expr {$cost + [length_cost $factor [span $points]]}]
  }
  return $cost
}

proc place_gates {} {
  global gates used
  # Spares in reach, then a start with each gate on the nearest one to the
  # readback
  global focus
  set pool [dict create]
  foreach entry $gates {
    set kind [lindex $entry 0]
    if {![dict exists $pool $kind]} {
      dict set pool $kind [free_spares $kind]
    }
  }
  set places {}
  set chosen {}
  foreach entry $gates {
    set best ""
    foreach inst [dict get $pool [lindex $entry 0]] {
      if {[lsearch -exact $chosen $inst] < 0 && ($best eq "" || [distance [centre $inst] $focus] < [distance [centre $best] $focus])} {
        set best $inst
      }
    }
    if {$best eq ""} {
      error "ECO: no free spare [lindex $entry 0] with open pins in reach"
    }
    lappend chosen $best
    lappend places [centre $best]
  }
  set cost [placement_cost $places]
  set start $cost
  # Annealing with a fixed seed, so that every run gives the same result
  expr {srand(1)}
  set counts {}
  dict for {kind insts} $pool {
    lappend counts "$kind [llength $insts]"
    if {[info exists ::env(ECO_VERBOSE)]} {
      puts "ECO free $kind: [lmap inst $insts {list [plain $inst] [point_um [centre $inst]]}]"
    }
  }
  puts "ECO spares in reach with open pins: [join $counts {, }]"
  set best_cost $cost
  set best_places $places
  set best_chosen $chosen
  set steps 30000
  set temperature [expr {$cost / 50.0}]
  for {set step 0} {$step < $steps} {incr step} {
    set index [expr {int(rand() * [llength $gates])}]
    set kind [lindex $gates $index 0]
    set trial $places
    set trial_chosen $chosen
    set free [lmap inst [dict get $pool $kind] {expr {[lsearch -exact $chosen $inst] < 0 ? $inst : [continue]}}]
    set mates {}
    for {set other 0} {$other < [llength $gates]} {incr other} {
      if {$other != $index && [lindex $gates $other 0] eq $kind} {
        lappend mates $other
      }
    }
    set options [expr {[llength $free] + [llength $mates]}]
    if {$options == 0} {
      continue
    }
    set pick [expr {int(rand() * $options)}]
    if {$pick < [llength $free]} {
      set inst [lindex $free $pick]
      lset trial $index [centre $inst]
      lset trial_chosen $index $inst
    } else {
      set other [lindex $mates [expr {$pick - [llength $free]}]]
      lset trial $index [lindex $places $other]
      lset trial $other [lindex $places $index]
      lset trial_chosen $index [lindex $chosen $other]
      lset trial_chosen $other [lindex $chosen $index]
    }
    set trial_cost [placement_cost $trial]
    set heat [expr {$temperature * (1.0 - double($step) / $steps) + 1e-9}]
    if {$trial_cost < $cost || rand() < exp(($cost - $trial_cost) / $heat)} {
      set places $trial
      set chosen $trial_chosen
      set cost $trial_cost
      if {$cost < $best_cost} {
        set best_cost $cost
        set best_places $places
        set best_chosen $chosen
      }
    }
  }
  set cost $best_cost
  set chosen $best_chosen
  foreach name [array names used] {
    if {[string match "spare_*" $name] && [lsearch -exact [lmap inst $chosen {plain $inst}] $name] < 0 && ![regexp {_(dfrtp|sdlclkp)_} $name]} {
      unset used($name)
    }
  }
  foreach inst $chosen {
    set used([plain $inst]) 1
  }
  puts [format "ECO placement of %d gates: weighted length %.0f um, %.0f um at the start" [llength $gates] [expr {$cost / 1000.0}] [expr {$start / 1000.0}]]
  return $chosen
}

# Spares in reach whose pins are open: held met1 of another net over a pin
# shuts it in, while the group's tie nets are routed again anyway
set spare_boxes ""
proc free_spares {kind} {
  global block region used focus spare_boxes
  set reach [expr {$::env(ECO_SPARE_REACH) * 1000}]
  if {$spare_boxes eq ""} {
    set spare_boxes [met1_boxes $focus $reach "spare_*"]
  }
  set found {}
  foreach inst [$block getInsts] {
    set name [plain $inst]
    if {[regexp "^spare_${region}_\\d+_${kind}_\\d+\$" $name] && ![info exists used($name)]
        && [distance [centre $inst] $focus] < $reach} {
      set box [$inst getBBox]
      if {[pins_open [$inst getMaster] [$box xMin] [$box yMin] [$inst getOrient] $spare_boxes 225]} {
        lappend found $inst
      }
    }
  }
  return $found
}

set used_gates {}
proc connect_gates {chosen} {
  global gates signal_net signal_point used_gates
  foreach entry $gates inst $chosen {
    lassign $entry kind pins output
    $inst setDoNotTouch 0
    foreach {pin name} $pins {
      connect $inst $pin [signal $name [centre $inst]]
    }
    set pin [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "X"}]
    connect $inst $pin [signal $output [centre $inst]]
    lappend used_gates $inst
    puts "ECO gate [plain $inst] ($kind) at [point_um [centre $inst]] drives $output"
  }
}

# Readback
# csr_read[7] takes csr_word[csr_index][7], which is 0 at index 2. The
# buffer ahead of its D pin is fed through a mux that picks permit_down at
# index 2. The buffer's output net crosses met4 and stays as it is.
set read_flop [register u_regfile.csr_read\[7\]]
set read_net [[$read_flop findITerm D] getNet]
set read_buffer ""
foreach iterm [$read_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set read_buffer [$iterm getInst]
  }
}
if {![regexp {__(buf|clkbuf)_\d+$} [[$read_buffer getMaster] getName]]} {
  error "ECO: csr_read\[7\] is not fed by a buffer"
}
set read_input [$read_buffer findITerm A]
set old_read [$read_input getNet]
set readback [centre $read_buffer]
set focus $readback
puts "ECO readback: [plain $read_buffer] at [point_um $readback], old data [plain $old_read]"

# The register
# Its name is the one that synthesis gives the RTL register, so that the
# proofs pair it.
set register_name u_regfile.permit_down
set synth_names [exec grep -o "u_regfile\\.permit_down\\\$\[A-Za-z0-9_\]*" $::env(ECO_SYNTH_NETLIST)]
set flop_name [lindex [lsort -unique $synth_names] 0]
if {$flop_name eq ""} {
  error "ECO: synthesis has no register $register_name"
}

# Leaf nets of the clock, reset and scan_en trees: those of the nearest
# register file flop
proc nearest_register_flop {point} {
  global block
  set best ""
  foreach inst [$block getInsts] {
    if {![string match "u_regfile.*" [plain $inst]] || [$inst findITerm SCE] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
      continue
    }
    set cost [distance [centre $inst] $point]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $inst $cost]
    }
  }
  return [lindex $best 0]
}

# Free sites for a new cell: runs of fill cells in one row that are wide
# enough, nearest first. A run is entered at a fill cell's edge, so only its
# last fill cell can be cut, and what is left of that one is filled again.
proc free_sites {master point reach} {
  global block
  set width [$master getWidth]
  array set rows {}
  foreach inst [$block getInsts] {
    if {[string match "*__fill_*" [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      if {[distance [list [$box xMin] [$box yMin]] $point] < $reach} {
        lappend rows([$box yMin]) [list [$box xMin] [$box xMax] $inst]
      }
    }
  }
  set found {}
  foreach y [array names rows] {
    set fills [lsort -integer -index 0 $rows($y)]
    set count [llength $fills]
    for {set first 0} {$first < $count} {incr first} {
      set start [lindex $fills $first 0]
      set taken {}
      set end $start
      for {set index $first} {$index < $count && $end < $start + $width} {incr index} {
        lassign [lindex $fills $index] x0 x1 inst
        if {$x0 != $end} {
          break
        }
        lappend taken $inst
        set end $x1
      }
      if {$end - $start >= $width} {
        lappend found [list $start $y $taken [distance [list [expr {$start + $width / 2}] $y] $point]]
      }
    }
  }
  return [lsort -integer -index 3 $found]
}

# Held met1 wires over a cell shut its pins in, since the cells' pins are
# on li1 and are reached through met1. A pin is open where some spot on it
# has no held met1 wire or via within the clearance.
proc met1_boxes {point reach {skip ""}} {
  global block
  set boxes {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || ($skip ne "" && [string match $skip [plain $net]])} {
      continue
    }
    set box [$wire getBBox]
    if {[distance [list [$box xMin] [$box yMin]] $point] > 2 * $reach && [distance [list [$box xMax] [$box yMax]] $point] > 2 * $reach} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || ![regexp {^(L1M1|M1M2)} [$via getName]]} {
          continue
        }
      } elseif {[[$shape getTechLayer] getName] ne "met1"} {
        continue
      }
      lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

proc pins_open {master x y orient boxes clear} {
  set height [$master getHeight]
  set width [$master getWidth]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set open 0
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {$orient in {MY R180}} {
          set x0 [expr {$x + $width - [$geometry xMax]}]
          set x1 [expr {$x + $width - [$geometry xMin]}]
        } else {
          set x0 [expr {$x + [$geometry xMin]}]
          set x1 [expr {$x + [$geometry xMax]}]
        }
        if {$orient in {MX R180}} {
          set y0 [expr {$y + $height - [$geometry yMax]}]
          set y1 [expr {$y + $height - [$geometry yMin]}]
        } else {
          set y0 [expr {$y + [$geometry yMin]}]
          set y1 [expr {$y + [$geometry yMax]}]
        }
        # Spots along the pin, every 0.17 um in both directions
        for {set px [expr {$x0 + 85}]} {$px <= $x1 - 85 && !$open} {incr px 170} {
          for {set py [expr {$y0 + 85}]} {$py <= $y1 - 85 && !$open} {incr py 170} {
            set free 1
            foreach box $boxes {
              lassign $box bx0 by0 bx1 by1
              if {$bx0 < $px + $clear && $bx1 > $px - $clear && $by0 < $py + $clear && $by1 > $py - $clear} {
                set free 0
                break
              }
            }
            set open $free
          }
        }
      }
    }
    if {!$open} {
      return 0
    }
  }
  return 1
}

# A new cell goes only where no held met1 wire or via lies over it, so that
# every pin can be reached
proc site_clear {master x y boxes} {
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x1 + 140 && $bx1 > $x - 140 && $by0 < $y1 && $by1 > $y} {
      return 0
    }
  }
  return 1
}

proc row_orient {y} {
  global block
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return [$row getOrient]
    }
  }
  error "ECO: no row at $y"
}

# A new cell in the nearest free sites with open pins. Fill cells make room
# and fill again what is left of the last one.
set new_cells {}
set removed_fill {}
set added_fill 0
proc new_cell {cell name point} {
  global db block library new_cells removed_fill added_fill
  set master [$db findMaster ${library}__$cell]
  set reach 250000
  set boxes [met1_boxes $point $reach]
  # A small cell needs only open pins, a flop a site with no met1 over it
  set signals [llength [lsearch -all [lmap mterm [$master getMTerms] {$mterm getSigType}] SIGNAL]]
  set site ""
  foreach candidate [free_sites $master $point $reach] {
    lassign $candidate x y fills
    set orient [row_orient $y]
    if {[site_clear $master $x $y $boxes] || ($signals <= 4 && [pins_open $master $x $y $orient $boxes 600])} {
      set site $candidate
      break
    }
  }
  if {$site eq ""} {
    error "ECO: no free sites for $cell with open pins within [um $reach] um of [point_um $point]"
  }
  set width [$master getWidth]
  set refill {}
  foreach fill $fills {
    set box [$fill getBBox]
    if {[$box xMin] >= $x + $width} {
      continue
    }
    lappend removed_fill [plain $fill]
    if {[$box xMax] > $x + $width} {
      lappend refill [list [expr {$x + $width}] [$box xMax]]
    }
    odb::dbInst_destroy $fill
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach gap $refill {
    lassign $gap from to
    foreach size {8 4 2 1} {
      set fill_master [$db findMaster ${library}__fill_$size]
      while {$to - $from >= [$fill_master getWidth]} {
        set fill [odb::dbInst_create $block $fill_master eco_status_fill_$added_fill]
        incr added_fill
        $fill setOrient $orient
        $fill setLocation $from $y
        $fill setPlacementStatus PLACED
        set from [expr {$from + [$fill_master getWidth]}]
      }
    }
  }
  lappend new_cells $inst
  puts "ECO new cell: $name ($cell) at [point_um [list $x $y]] $orient"
  return $inst
}

if {$flop_mode eq "new"} {
  set flop [new_cell sdfrtp_2 $flop_name $readback]
  set leaf_flop [nearest_register_flop [centre $flop]]
  connect $flop CLK [[$leaf_flop findITerm CLK] getNet]
  connect $flop RESET_B [[$leaf_flop findITerm RESET_B] getNet]
  connect $flop SCE [[$leaf_flop findITerm SCE] getNet]
  set flop_data D
} else {
  # The flop region's spare flop nearest to the readback, renamed to the
  # register
  set spare_region $region
  set region $::env(ECO_FLOP_REGION)
  set flop [spare dfrtp $readback]
  set region $spare_region
  set spare_name [plain $flop]
  $flop rename $flop_name
  puts "ECO flop: spare $spare_name at [point_um [centre $flop]] renamed $flop_name"
  # Reset from the nearest clk_evt flop with a reset
  set best ""
  foreach inst [$block getInsts] {
    set reset [$inst findITerm RESET_B]
    set clock [$inst findITerm CLK]
    if {$inst eq $flop || $reset eq "NULL" || $clock eq "NULL" || [$clock getNet] eq "NULL"
        || [string match "spare_*" [plain $inst]] || ![string match "*clk_evt*" [plain [$clock getNet]]]} {
      continue
    }
    set cost [distance [centre $inst] [centre $flop]]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $inst $cost]
    }
  }
  set leaf_flop [lindex $best 0]
  connect $flop RESET_B [[$leaf_flop findITerm RESET_B] getNet]
  set flop_data D
}
set flop_point [centre $flop]
set signal_point(permit_down) $flop_point
set signal_net(permit_down) [new_net $register_name]
connect $flop Q $signal_net(permit_down)
puts "ECO leaf nets from [plain $leaf_flop]"

# Scan splice
# The new flop goes between two neighbouring flops of a clk_evt chain, where
# the detour is shortest. The link's net loses a pin and is routed again, so
# links with met4 wire are passed over.
proc scan_link {point} {
  global block
  set best ""
  foreach inst [$block getInsts] {
    set scan [$inst findITerm SCD]
    if {$scan eq "NULL" || [$scan getNet] eq "NULL" || [string match "*sync*" [plain $inst]] || [string match "spare_*" [plain $inst]]} {
      continue
    }
    set here [centre $inst]
    if {[distance $here $point] > 400000} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {![string match "*clk_evt*" [plain $clock]]} {
      continue
    }
    set net [$scan getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm SCD] eq "NULL" || [string match "*sync*" [plain $driver]]} {
      continue
    }
    if {![string match "*clk_evt*" [plain [[$driver findITerm CLK] getNet]]] || [has_met4 $net]} {
      continue
    }
    set there [centre $driver]
    set cost [expr {[distance $there $point] + [distance $point $here] - [distance $there $here]}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list [list $driver $inst $net] $cost]
    }
  }
  if {$best eq ""} {
    error "ECO: no clk_evt scan link near [point_um $point]"
  }
  return [lindex $best 0]
}

lassign [scan_link $flop_point] scan_from scan_to scan_net
puts "ECO scan: [plain $scan_from] -> $flop_name -> [plain $scan_to]"
connect $scan_to SCD $signal_net(permit_down)
lappend fixed_sinks(permit_down) [centre $scan_to]
if {$flop_mode eq "new"} {
  connect $flop SCD $scan_net
} else {
  # The spare flop has no scan input: a spare mux at D picks the chain in shift
  set scan_enable [[$scan_to findITerm SCE] getNet]
  set signal_point(scan_in) [centre $scan_from]
  set signal_net(scan_in) $scan_net
  set signal_point(scan_enable) [centre $scan_to]
  set signal_net(scan_enable) $scan_enable
  touch $scan_enable
  gate mux2 {A0 next_far A1 scan_in S scan_enable} flop_data [list $flop_point]
  # The register is far from the logic that it joins. A spare buffer at each
  # end drives the long nets, which is as much as the region's spares give.
  gate buf {A permit_down} permit_down_far
}

# Next state
# next = (armed or open) and a permit low, or permit_down and no ARM
# accepted. The permits are taken at the synchronizer's output, whose nets
# stay below met4, and the state's XOR is one mux.
gate nand2 {A u_interlock.u_permit_sync.stage2_q[0] B u_interlock.u_permit_sync.stage2_q[1]} permit_low_01
gate nand2 {A u_interlock.u_permit_sync.stage2_q[2] B u_interlock.u_permit_sync.stage2_q[3]} permit_low_23
gate nand2 {A u_interlock.u_permit_sync.stage2_q[4] B u_interlock.u_permit_sync.stage2_q[5]} permit_low_45
gate nand2 {A u_interlock.u_permit_sync.stage2_q[6] B u_interlock.u_permit_sync.stage2_q[7]} permit_low_67
gate nor2 {A permit_low_01 B permit_low_23} permit_high_03_weak
gate buf {A permit_high_03_weak} permit_high_03
gate nor2 {A permit_low_45 B permit_low_67} permit_high_47_weak
gate buf {A permit_high_47_weak} permit_high_47
gate nand2 {A permit_high_03 B permit_high_47} permit_low
gate inv {A permit_low} permit_high_near
gate buf {A permit_high_near} permit_high
gate mux2 {S u_timebase.state_q[0] A0 !u_timebase.state_q[1] A1 u_timebase.state_q[1]} idle_or_closed
gate nor2 {A idle_or_closed B permit_high} permit_down_now_weak
gate buf {A permit_down_now_weak} permit_down_now
if {$flop_mode eq "new"} {
  set permit_down permit_down
} else {
  set permit_down permit_down_far
}
gate buf [list A $permit_down] permit_down_held
gate a21oi {A1 permit_down_held A2 !u_timebase.arm_accepted_q B1 permit_down_now} next_n
if {$flop_mode eq "new"} {
  gate inv {A next_n} next [list $flop_point]
} else {
  gate inv {A next_n} next
  gate buf {A next} next_far
}

# Read select: csr_index == 2 picks permit_down
gate nor2 {A u_regfile.csr_index[3] B u_regfile.csr_index[2]} index_high_zero
gate nor2 {A !u_regfile.csr_index[1] B u_regfile.csr_index[0]} index_low_two
gate nand2 {A index_high_zero B index_low_two} index_other_weak
gate buf {A index_other_weak} index_other

# The old data's driver is a small cell beside the buffer, and no spare mux
# lies near enough for it to drive. In new-cell mode the mux is a new cell
# in free sites beside the buffer.
set signal_net(read_old) $old_read
set signal_point(read_old) [driver_point $old_read]
if {$flop_mode eq "new"} {
  set read_mux [new_cell mux2_2 eco_status_read_mux [driver_point $old_read]]
  set signal_point(read_data) [centre $read_mux]
  set fixed_sinks(index_other) [list [centre $read_mux]]
  lappend fixed_sinks($permit_down) [centre $read_mux]
} else {
  gate buf {A read_old} read_old_buffered
  gate mux2 [list S index_other A0 $permit_down A1 read_old_buffered] read_data [list $readback]
}

# Spares, then the wiring
connect_gates [place_gates]
if {$flop_mode eq "new"} {
  connect $read_mux S [signal index_other $readback]
  connect $read_mux A0 [signal $permit_down $readback]
  connect $read_mux A1 $old_read
  connect $read_mux X [signal read_data $readback]
}
connect $read_buffer A $signal_net(read_data)
if {$flop_mode eq "new"} {
  connect $flop D $signal_net(next)
} else {
  connect $flop D $signal_net(flop_data)
}

# Spare inputs left on their tie nets stay there; the used gates' inputs
# have left them above, and the tie nets are routed again.
foreach inst $used_gates {
  $inst setDoNotTouch 1
}

# Supply pins of the new cells and fill
global_connect

# Wires of nets that lost a pin go, and every changed net is listed
foreach name [array names unwired] {
  set wire [$unwired($name) getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set list [open $::env(ECO_NETS) w]
foreach name [lsort [array names changed]] {
  puts $list "$name [expr {[info exists unwired($name)] ? "rerouted" : "extended"}]"
}
close $list
puts "ECO: [llength $used_gates] spare gates, [llength $new_cells] new cells, fill removed: $removed_fill, fill added: $added_fill"
puts "ECO: [array size changed] changed nets, [array size unwired] with wires removed"
write_db $::env(ECO_OUT)

# After the clock trees: constraints again, branch delays and timing repair

global block pin_of delay_cells

set block [ord::get_db_block]

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Constraints with the built tree, so that the port budgets count from its
# mean arrival
set ::clock_tree_built 1
source $::env(BACKEND_SDC)
estimate_parasitics -placement

# Register clock pins below a net, through buffers, inverters and clock gates
proc clock_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[regexp {__(clk)?(bufbuf|buf|bufinv|inv|invlp|dlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$|__s?dlclkp_} $cell]} {
        if {[[output_of $inst] getNet] ne "NULL"} {
          lappend pending [[output_of $inst] getNet]
        }
      } else {
        lappend sinks "[plain_name $inst]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# Timing pins by name, looked up once
set pin_of [dict create]
foreach pin [get_pins -hierarchical {*/CLK */clk0 */clk1}] {
  dict set pin_of [get_full_name $pin] $pin
}

proc mean_arrival {sinks} {
  global pin_of
  set sum 0.0
  foreach sink $sinks {
    set sum [expr {$sum + [get_property [dict get $pin_of $sink] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $sinks]}]
}

proc set_mode {test_mode scan_en} {
  set_case_analysis $test_mode [get_ports test_mode]
  set_case_analysis $scan_en [get_ports scan_en]
}

# Delay cells ahead of a branch
# Each branch is an input pin and the register clock pins behind it. A round
# measures the mean arrival of each branch and puts one more delay cell in
# front of every branch that is early on the first round's latest mean by
# three quarters of what a cell gives there: the nominal delay at first, then
# what its last cell gave. Routing makes the cells slower than placement
# estimates, so a branch is rather left early than made the latest.
set delay_cells {}
proc balance {label branches cell nominal tolerance} {
  global block delay_cells
  set master [[ord::get_db] findMaster $cell]
  set step [dict create]
  set before [dict create]
  for {set round 1} {$round <= 10} {incr round} {
    estimate_parasitics -placement
    set means [dict create]
    dict for {name branch} $branches {
      dict set means $name [mean_arrival [lindex $branch 1]]
    }
    if {$round == 1} {
      set target [tcl::mathfunc::max {*}[dict values $means]]
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set spread [expr {$latest - [tcl::mathfunc::min {*}[dict values $means]]}]
    puts [format "Balance: %s round %d, latest mean %.3f ns, spread %.3f ns" $label $round $latest $spread]
    if {$spread <= $tolerance || $round == 10} {
      break
    }
    set inserted 0
    dict for {name branch} $branches {
      lassign $branch iterm sinks
      set mean [dict get $means $name]
      if {[dict exists $before $name]} {
        dict set step $name [expr {max(0.02, $mean - [dict get $before $name])}]
        dict unset before $name
      }
      set late [expr {$target - $mean}]
      set per_cell [expr {[dict exists $step $name] ? [dict get $step $name] : $nominal}]
      if {$iterm eq "" || $late <= $tolerance || $late < 0.75 * $per_cell} {
        continue
      }

      # The trunk is dont_touch, which also bars new connections
      set inst [$iterm getInst]
      set feed [$iterm getNet]
      set held [list [$inst isDoNotTouch] [$feed isDoNotTouch]]
      $inst setDoNotTouch 0
      $feed setDoNotTouch 0
      $iterm disconnect
      set serial [llength $delay_cells]
      set delay [odb::dbInst_create $block $master "clock_delay_$serial"]
      $delay setLocation {*}[$inst getLocation]
      $delay setPlacementStatus PLACED
      [$delay findITerm A] connect $feed
      set net [odb::dbNet_create $block "clock_delay_${serial}_net"]
      $net setSigType CLOCK
      [output_of $delay] connect $net
      $iterm connect $net
      $inst setDoNotTouch [lindex $held 0]
      $feed setDoNotTouch [lindex $held 1]
      lappend delay_cells $delay
      dict set before $name $mean
      incr inserted
    }
    if {$inserted == 0} {
      break
    }
  }
  return $spread
}

# clk_evt taps, in functional mode, since their local trees differ in size
set branches [dict create]
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[string match clk_evt_trunk_tap_* $name]} {
    dict set branches $name [list [$inst findITerm A] [clock_sinks [[output_of $inst] getNet]]]
  }
}
set_mode 0 0
set tap_spread [balance "clk_evt taps" $branches $::env(CTS_TAP_DELAY_CELL) $::env(CTS_TAP_DELAY) $::env(CTS_TAP_TOLERANCE)]

# scan_clk into the three trees, in shift mode
# The scan port registers of all three trees must arrive together, so the
# scan_clk branches into the clk_rx and clk_ring trees wait for the clk_evt
# trunk.
proc tree_root {instance} {
  global block
  return [[[$block findInst $instance] findITerm X] getNet]
}
set branches [dict create]
dict set branches clk_evt [list "" [clock_sinks [tree_root u_clkctl_evt.u_clock_or]]]
dict set branches clk_rx [list [[$block findInst u_clkctl_rx.u_scan_gate.u_gate] findITerm CLK] \
  [clock_sinks [tree_root u_clkctl_rx.u_clock_or]]]
dict set branches clk_ring [list [[$block findInst u_clkmux_ring.u_scan_gate.u_gate] findITerm CLK] \
  [clock_sinks [tree_root u_clkmux_ring.u_clock_or]]]
set_mode 1 1
set scan_spread [balance "scan_clk trees" $branches $::env(CTS_SCAN_DELAY_CELL) $::env(CTS_SCAN_DELAY) $::env(CTS_SCAN_TOLERANCE)]

unset_case_analysis [get_ports {test_mode scan_en}]
source $::env(BACKEND_SDC)
puts [format "Clock tree: %d delay cells, tap spread %.3f ns, scan tree spread %.3f ns" \
  [llength $delay_cells] $tap_spread $scan_spread]

# The trees stay as balanced through every repair, which would otherwise
# trade their skew for setup slack on near misses
set held 0
set seen [dict create]
foreach port {clk_evt clk_rx clk_ring scan_clk} {
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {__(clk)?(bufbuf|buf|bufinv|inv|invlp|dlybuf\w*)_\d+$|__s?dlclkp_|__or2_} $cell]} {
        continue
      }
      set output [[output_of $inst] getNet]
      if {$output eq "NULL" || [dict exists $seen $output]} {
        continue
      }
      dict set seen $output 1
      $inst setDoNotTouch 1
      $output setDoNotTouch 1
      lappend pending $output
      incr held
    }
  }
}
puts "Clock tree: $held cells of the clock trees held through repair"

# Repair at both corners
detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
source [file join [file dirname [info script]] density_cap.tcl]
spread_dense_bins $::env(CTS_BIN_LIMIT)
check_placement -verbose


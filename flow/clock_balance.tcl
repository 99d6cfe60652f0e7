# Tap balance of the clk_evt tree on the routed layout, sourced by flow/eco.tcl
#
# The delay cells ahead of the taps are chosen after the tree on placement
# estimates, and routing moves a tap by up to 0.3 ns, more on the gates'
# branch with its long runs than on the H-tree (R28, R29). Here each tap's
# mean arrival is measured on the extracted layout. A tap that came out later
# than the latest tap without delay cells loses cells, and one that came out
# more than half a cell early gains them, so that insertion is set by the
# trunk and skew by a cell's step.

set block [ord::get_db_block]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

proc balance_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Register clock pins below a net, through the clock cells and gates
proc balance_sinks {net} {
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
      if {[regexp {__(clk)?(bufbuf|buf|bufinv|inv|invlp|dlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$|__s?dlclkp_} \
            [[$inst getMaster] getName]]} {
        set output [balance_output $inst]
        if {$output ne "" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
        lappend sinks "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

proc balance_mean {sinks} {
  set sum 0.0
  foreach sink $sinks {
    set arrival [get_property [get_pins $sink] arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
      error "clock balance: no clock edge reaches $sink"
    }
    set sum [expr {$sum + $arrival}]
  }
  return [expr {$sum / [llength $sinks]}]
}

# Taps with their delay cells, nearest the tap first
set master [[ord::get_db] findMaster $::env(CTS_TAP_DELAY_CELL)]
set taps {}
foreach inst [$block getInsts] {
  if {![string match clk_evt_trunk_tap_* [$inst getName]]} {
    continue
  }
  set sinks [balance_sinks [[balance_output $inst] getNet]]
  if {[llength $sinks] == 0} {
    continue
  }
  set cells {}
  set feed [[$inst findITerm A] getNet]
  while {1} {
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^clock_(delay|balance)_} [[$driver getInst] getName]]} {
      break
    }
    lappend cells [$driver getInst]
    set feed [[[$driver getInst] findITerm A] getNet]
  }
  lappend taps [list $inst $sinks $cells [balance_mean $sinks]]
}

# Step of one cell, measured on the cells that the tree left
set steps {}
foreach tap $taps {
  foreach cell [lindex $tap 2] {
    set name [string map {\\ {}} [$cell getName]]
    lappend steps [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
  }
}
set step [expr {[llength $steps] ? [tcl::mathop::+ {*}$steps] / [llength $steps] : $::env(CTS_TAP_DELAY)}]

# Target: the latest tap that has no delay cell to lose
set fixed {}
foreach tap $taps {
  if {[llength [lindex $tap 2]] == 0} {
    lappend fixed [lindex $tap 3]
  }
}
if {[llength $fixed] == 0} {
  error "clock balance: every tap has delay cells"
}
set target [tcl::mathfunc::max {*}$fixed]
set means [lmap tap $taps {lindex $tap 3}]
puts [format "Clock balance: %d taps, means %.3f to %.3f ns, target %.3f ns, cell step %.3f ns" \
  [llength $taps] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target $step]

# The clock cells and nets are held through repair, which also bars new
# connections: free them for the edits and hold them again after
set held {}
foreach tap $taps {
  lassign $tap inst sinks cells
  foreach cell [concat [list $inst] $cells] {
    foreach object [list $cell [[$cell findITerm A] getNet] [[balance_output $cell] getNet]] {
      if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend held $object
      }
    }
  }
}

global_route -start_incremental
set removed 0
set added 0
set serial 0
foreach tap $taps {
  lassign $tap inst sinks cells mean
  set feed_iterm [$inst findITerm A]

  # Late: the cells nearest the tap go while the tap stays above the target
  while {[llength $cells] > 0 && $mean - $step > $target - $step / 2} {
    set cell [lindex $cells 0]
    set cells [lrange $cells 1 end]
    set upstream [[$cell findITerm A] getNet]
    set old [$feed_iterm getNet]
    $feed_iterm disconnect
    set held [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $held $cell] $old]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $old
    $feed_iterm connect $upstream
    if {[$upstream getWire] ne "NULL"} {
      odb::dbWire_destroy [$upstream getWire]
    }
    set mean [expr {$mean - $step}]
    incr removed
  }

  # Early: more cells ahead of the tap
  while {$mean < $target - $step / 2} {
    set upstream [$feed_iterm getNet]
    $feed_iterm disconnect
    set cell [odb::dbInst_create $block $master "clock_balance_$serial"]
    $cell setLocation {*}[$inst getLocation]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $upstream
    set net [odb::dbNet_create $block "clock_balance_${serial}_net"]
    $net setSigType CLOCK
    [balance_output $cell] connect $net
    $feed_iterm connect $net
    lappend held $cell $net
    if {[$upstream getWire] ne "NULL"} {
      odb::dbWire_destroy [$upstream getWire]
    }
    set mean [expr {$mean + $step}]
    incr serial
    incr added
  }
}
puts "Clock balance: $removed delay cells removed, $added added"

# Only the new cells may move: a neighbour moved by the legalizer would keep
# its old wires, open at its pins
set locked {}
foreach cell [$block getInsts] {
  if {[$cell getPlacementStatus] eq "PLACED" && ![string match clock_balance_* [$cell getName]]} {
    $cell setPlacementStatus LOCKED
    lappend locked $cell
  }
}
detailed_placement
foreach cell $locked {
  $cell setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route {*}$::eco_route_args
foreach object $held {
  $object setDoNotTouch 1
}
unset_case_analysis [get_ports {test_mode scan_en}]

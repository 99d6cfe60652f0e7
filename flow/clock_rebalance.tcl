# clk_evt taps balanced again on the routed layout

source [file join [file dirname [info script]] .. scripts clock_tree_pins.tcl]

set work $::env(REBALANCE_WORK)
file mkdir $work
set tolerance $::env(REBALANCE_TOLERANCE)
set skew_budget $::env(REBALANCE_SKEW)
set setup_margin $::env(REBALANCE_SETUP_MARGIN)

read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB)
read_db $::env(REBALANCE_IN)
set ::clock_tree_built 1
source $::env(REBALANCE_SDC)

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set rules $::env(RCX_DIR)/rules.openrcx.sky130A.max.calibre
define_process_corner -ext_model_index 0 X

proc extract {label} {
  global rules work
  extract_parasitics -ext_model_file $rules
  write_spef $work/$label.spef
  read_spef $work/$label.spef
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# Each tap with its register pins and the delay cells ahead of it, nearest
# the tap first
proc taps {} {
  global block
  set result {}
  foreach inst [$block getInsts] {
    set name [tree_plain_name $inst]
    if {![string match clk_evt_trunk_tap_* $name]} {
      continue
    }
    set pins [timing_pins [lindex [tree_walk [[output_iterm $inst] getNet]] 0]]
    set chain {}
    set driver [driver_of [[$inst findITerm A] getNet]]
    while {$driver ne "" && [string match clock_delay_* [$driver getName]]} {
      lappend chain $driver
      set driver [driver_of [[$driver findITerm A] getNet]]
    }
    lappend result [list $name $pins $chain]
  }
  return $result
}

proc latest {pins} {
  set late -1e30
  foreach pin $pins {
    set late [expr {max($late, [get_property $pin arrival_max_rise])}]
  }
  return $late
}

proc earliest {pins} {
  set early 1e30
  foreach pin $pins {
    set early [expr {min($early, [get_property $pin arrival_max_rise])}]
  }
  return $early
}

# Worst setup slack into the registers and SRAMs behind a tap's clock pins
proc endpoint_slack {pins} {
  set worst 1e30
  foreach clock_pin $pins {
    set cell [get_cells -of_objects $clock_pin]
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
      if {$pin eq $clock_pin} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Worst setup slack of the paths that the registers and SRAMs behind a tap's
# clock pins launch
proc launch_slack {pins} {
  set worst 1e30
  foreach clock_pin $pins {
    set cell [get_cells -of_objects $clock_pin]
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc report_taps {label} {
  global domain_earliest
  set floor -1e30
  set worst -1e30
  set domain_earliest 1e30
  foreach tap [taps] {
    lassign $tap name pins chain
    set late [latest $pins]
    set domain_earliest [expr {min($domain_earliest, [earliest $pins])}]
    set worst [expr {max($worst, $late)}]
    if {[llength $chain] == 0} {
      set floor [expr {max($floor, $late)}]
    }
  }
  puts [format "Rebalance %s: latest register %.3f ns, earliest %.3f ns, taps without delay cells up to %.3f ns" \
    $label $worst $domain_earliest $floor]
  return $floor
}

extract before
set floor [report_taps before]
set lowest [expr {min($domain_earliest, $floor + $tolerance - $skew_budget)}]

# Delay cells out of late taps
# The tree stage balances the taps on placement estimates, and routing makes
# the delay cells slower than estimated, so a tap brought up to the others
# can come out latest (run R38). A tap whose latest register is later than
# those of the taps without delay cells loses cells from its tap end, and so
# does a tap whose registers launch paths with less than
# REBALANCE_SETUP_MARGIN of setup slack, since a padded tap can come out so
# late that a path across the die from it fails by more than the ECO rounds
# win back (run R42d: -0.147 ns from the orderer's cut register in the
# north-west to its rank registers in the south band). A tap never loses so
# many that its earliest register comes more than REBALANCE_SKEW before the
# latest tap without delay cells, or before the domain's earliest where that
# is earlier still, nor so many that setup into its registers keeps less than
# REBALANCE_SETUP_MARGIN, since an earlier capture clock takes from it and
# the ECO rounds could not win it back (run R39e). Taking out the cell
# nearest the tap leaves the next one to drive the tap's large inverter, so
# the tap gains about what that next cell gave while it drove a delay cell.
# The last cell of a chain gives its whole delay less what the trunk driver
# loses on the tap's larger input.
remove_fillers
global_route -start_incremental
set removed {}
set changed_nets {}
foreach tap [taps] {
  lassign $tap name pins chain
  set late [latest $pins]
  set early [earliest $pins]
  set slack [endpoint_slack $pins]
  set launch [launch_slack $pins]
  set taken 0
  while {$taken < [llength $chain] && ($late > $floor + $tolerance || $launch < $setup_margin)} {
    set cell [lindex $chain $taken]
    if {$taken + 1 < [llength $chain]} {
      set next [tree_plain_name [lindex $chain [expr {$taken + 1}]]]
      set gain [expr {[arrival $next/X] - [arrival $next/A]}]
    } else {
      set cell_name [tree_plain_name $cell]
      set gain [expr {0.85 * ([arrival $cell_name/X] - [arrival $cell_name/A])}]
    }
    if {$early - $gain < $lowest || $slack - $gain < $setup_margin} {
      break
    }
    set late [expr {$late - $gain}]
    set early [expr {$early - $gain}]
    set slack [expr {$slack - $gain}]
    set launch [expr {$launch + $gain}]
    incr taken
  }
  if {$taken == 0} {
    continue
  }
  for {set index 0} {$index < $taken} {incr index} {
    set cell [lindex $chain $index]
    set input [[$cell findITerm A] getNet]
    set output [[output_iterm $cell] getNet]
    $input setDoNotTouch 0
    $output setDoNotTouch 0
    foreach iterm [$output getITerms] {
      set load [$iterm getInst]
      if {$load ne $cell} {
        set held [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $input
        $load setDoNotTouch $held
      }
    }
    lappend removed [tree_plain_name $cell]
    $cell setDoNotTouch 0
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    $input setDoNotTouch 1
  }
  lappend changed_nets $input
  puts [format "Rebalance: %s latest %.3f ns, %d of %d delay cells out, about %.3f ns expected, setup slack about %.3f ns in, %.3f ns out" \
    $name [latest $pins] $taken [llength $chain] $late $slack $launch]
}

foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "Rebalance: [llength $removed] delay cells removed: $removed"

set route_args [list -droute_end_iter 64 -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
if {[llength $removed] > 0} {
  detailed_route {*}$route_args
}
filler_placement $::env(FILL_CELLS)
global_connect
if {![design_is_routed]} {
  error "Rebalance: nets left unrouted"
}
write_db $::env(REBALANCE_OUT)

extract after
report_taps after

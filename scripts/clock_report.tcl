# Skew and insertion delay of the fast domains, at one corner and mode

source [file join [file dirname [info script]] clock_tree_pins.tcl]

set corner $::env(CORNER)
set mode $::env(MODE)
set skew_limit 0.6
set insertion_limits [dict create clk_evt 4.5 clk_rx 4.0]

# While the plan's 4.0 ns target for clk_evt is missed, its insertion delay at
# ss is held to the figure listed for that miss, release 1.4's
set held_insertion 4.355

# Layout, parasitics and the mode's constraints
read_liberty $::env(LIB_[string toupper $corner])
read_liberty $::env(SRAM_LIB)
read_db $::env(FINAL_DB)
read_spef $::env(FINAL)/balaton_evr.$corner.spef
set ::clock_tree_built 1
source constraints/$mode.sdc

# The fast gates close while scan_en is high, which the timer cannot see
# through the registers of their enable, so they are held closed in shift mode.
if {$mode eq "shift"} {
  set_case_analysis 0 [get_pins {u_clkctl_rx.u_fast_gate.u_gate/GATE u_clkctl_evt.u_fast_gate.u_gate/GATE}]
}

set block [ord::get_db_block]
set failed 0
foreach {clock controller} {clk_evt u_clkctl_evt clk_rx u_clkctl_rx} {
  set arrivals {}
  foreach pin [timing_pins [domain_sinks $block $controller]] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival < -1e20 || $arrival > 1e20} {
      error "no clock arrives at [get_full_name $pin] in $mode mode"
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
  }
  # Skew is the spread of the latest arrivals over the domain's register and
  # SRAM clock pins, which bounds the skew of any pair. Insertion delay is the
  # latest arrival from the clock port. In shift mode scan_clk clocks the
  # domain, and only the skew is judged.
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set skew [expr {$latest - $earliest}]

  set verdict [expr {$skew <= $skew_limit ? "PASS" : "MISS"}]
  if {$verdict eq "MISS"} {
    set failed 1
  }
  puts [format "%s clock_report %s %s %s: skew %.3f ns (limit %.1f) over %d pins, from %s to %s" \
    $verdict $corner $mode $clock $skew $skew_limit [llength $arrivals] $earliest_pin $latest_pin]

  if {$mode eq "shift"} {
    puts [format "NOTE clock_report %s %s %s: scan_clk arrives at %.3f ns at the latest" $corner $mode $clock $latest]
    continue
  }
  set limit [dict get $insertion_limits $clock]
  set verdict [expr {$latest <= $limit ? "PASS" : "MISS"}]
  if {$verdict eq "MISS"} {
    set failed 1
  }
  puts [format "%s clock_report %s %s %s: insertion delay %.3f ns (limit %.1f)" \
    $verdict $corner $mode $clock $latest $limit]
  if {$clock eq "clk_evt" && $corner eq "slow"} {
    set verdict [expr {$latest <= $held_insertion ? "PASS" : "MISS"}]
    if {$verdict eq "MISS"} {
      set failed 1
    }
    puts [format "%s clock_report %s %s %s: insertion delay %.3f ns held to %.3f ns, the figure listed for the missed 4.0 ns target" \
      $verdict $corner $mode $clock $latest $held_insertion]
  }
}
exit $failed

# Clock-path slew at every pin of the clock trees, at one corner and mode

source [file join [file dirname [info script]] clock_tree_pins.tcl]

set corner $::env(CORNER)
set mode $::env(MODE)
set sdc [expr {[info exists ::env(MODE_SDC)] ? $::env(MODE_SDC) : "constraints/$mode.sdc"}]

read_liberty $::env(LIB_[string toupper $corner])
read_liberty $::env(SRAM_LIB)
read_db $::env(FINAL_DB)

# The constraints are asked for their clock-path limits while they are read
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global clock_path_limits
  if {"-clock_path" in $args} {
    set values [lsearch -all -inline -regexp $args {^[0-9.]+$}]
    lappend clock_path_limits [lindex $values 0]
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
set ::clock_tree_built 1
source $sdc

if {[llength $clock_path_limits] == 0} {
  puts "NOTE clock_slew $corner $mode: $sdc sets no set_max_transition -clock_path, nothing to measure"
  exit 0
}
set limit [tcl::mathfunc::min {*}$clock_path_limits]
read_spef $::env(FINAL)/balaton_evr.$corner.spef

# Every pin on the clock nets: drivers, buffers, gates, muxes and sinks
set block [ord::get_db_block]
set iterms {}
foreach port {clk_evt clk_rx clk_ring scan_clk} {
  lassign [tree_walk [[$block findBTerm $port] getNet]] sinks nets
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lappend iterms $iterm
    }
  }
}
set worst 0.0
set worst_pin ""
set over 0
foreach pin [timing_pins [lsort -unique $iterms]] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    incr over
  }
}
set verdict [expr {$over == 0 ? "PASS" : "MISS"}]
puts [format "%s clock_slew %s %s: worst %.3f ns at %s, %d pins over the limit of %.3f ns" \
  $verdict $corner $mode $worst $worst_pin $over $limit]
exit [expr {$over > 0}]

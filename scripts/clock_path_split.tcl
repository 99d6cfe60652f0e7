# Split of the path from the clk_evt pin to its latest register clock pin
#
# Walks back from the latest clock pin of the domain to the port, one cell at
# a time, and prints each stage's arrival, place and part: controller (the
# cells of u_clkctl_evt), trunk (cells named clk_evt_trunk_*) and local tree
# (the rest), with the delay cells that balance the taps apart. CORNER and MODE choose the parasitics and constraints.

source [file join [file dirname [info script]] clock_tree_pins.tcl]

set corner $::env(CORNER)
set mode $::env(MODE)
read_liberty $::env(LIB_[string toupper $corner])
read_liberty $::env(SRAM_LIB)
read_db $::env(FINAL_DB)
set ::clock_tree_built 1
source constraints/$mode.sdc

# Extracted parasitics of the final layout, or placement estimates for a
# database of the tree stage
if {[info exists ::env(FINAL)]} {
  read_spef $::env(FINAL)/balaton_evr.$corner.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set latest ""
foreach pin [timing_pins [domain_sinks $block u_clkctl_evt]] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival < -1e20 || $arrival > 1e20} {
    error "no clock arrives at [get_full_name $pin]"
  }
  if {$latest eq "" || $arrival > $latest_arrival} {
    set latest $pin
    set latest_arrival $arrival
  }
}

proc part_of {name} {
  if {[string match u_clkctl_evt* $name]} {
    return controller
  }
  if {[string match clk_evt_trunk_* $name]} {
    return trunk
  }
  if {[string match clock_delay_* $name]} {
    return balance
  }
  return local
}

# Arrival of the edge that the rising edge at the port makes at a pin
proc edge_arrival {pin edge} {
  return [get_property $pin arrival_max_$edge]
}

# Back from the sink: the driver of each pin's net, through each cell's input
set stages {}
lassign [sta::sta_to_db_pin $latest] iterm
set net [$iterm getNet]
set hops 0
set edge rise
while {1} {
  set driver ""
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver $candidate
    }
  }
  if {$driver eq ""} {
    break
  }
  set inst [$driver getInst]
  set name [tree_plain_name $inst]
  set input ""
  foreach candidate [$inst getITerms] {
    # A clock gate's clock input is CLK; other cells pass the clock on every input
    set pin_name [[$candidate getMTerm] getName]
    if {[regexp {dlclkp} [[$inst getMaster] getName]] && $pin_name ne "CLK"} {
      continue
    }
    if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
      set pin [get_pins "$name/$pin_name"]
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && $arrival > -1e20 && $arrival < 1e20 \
          && ($input eq "" || $arrival > $input_arrival)} {
        set input $candidate
        set input_arrival $arrival
      }
    }
  }
  if {$input eq ""} {
    error "no clock input found on $name"
  }
  set out_edge $edge
  if {[regexp {inv} [[$inst getMaster] getName]]} {
    set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
  }
  set input_arrival [edge_arrival [get_pins "$name/[[$input getMTerm] getName]"] $edge]
  set out_pin [get_pins "$name/[[$driver getMTerm] getName]"]
  lassign [$inst getLocation] x y
  set stages [linsert $stages 0 [list $name [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $input_arrival \
    [edge_arrival $out_pin $out_edge]]]
  set net [$input getNet]
  if {[incr hops] > 100} {
    error "no port reached after 100 stages"
  }
}

puts [format "Clock path split, %s corner, %s mode: latest pin %s at %.3f ns" \
  $corner $mode [get_full_name $latest] $latest_arrival]
set parts [dict create controller 0.0 trunk 0.0 balance 0.0 local 0.0]
set previous 0.0
foreach stage $stages {
  lassign $stage name cell x y in out
  set part [part_of $name]
  dict set parts $part [expr {[dict get $parts $part] + $out - $previous}]
  puts [format "  %-10s %-44s %-28s (%7.1f, %7.1f) in %.3f out %.3f" $part $name \
    [string map {sky130_fd_sc_hd__ ""} $cell] $x $y $in $out]
  set previous $out
}
dict set parts local [expr {[dict get $parts local] + $latest_arrival - $previous}]
dict for {part value} $parts {
  puts [format "Split %s %.3f ns" $part $value]
}
puts [format "Split insertion %.3f ns" $latest_arrival]

# Antenna rule at the SRAM pins, judged as sign-off judges it
#
# The router's own antenna check counts the net's drivers and gates on an
# SRAM input pin's node, and sign-off's counts only the pin's own 0.06 um2,
# so met4 that the router leads into an SRAM pin can pass here and fail
# there (run R40: 948 against 400 at slice 6's addr1[1]). Each SRAM pin that
# sign-off's check finds gets a buffer of its own beside it, which leaves the
# pin only a short wire, and the check runs again.

set work $::env(ANTENNA_WORK)
file mkdir $work

read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB)
read_db $::env(ANTENNA_IN)
source $::env(TIE_PADDING_TCL)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set check_script [file join [file dirname [info script]] antenna_check.tcl]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set route_args [list -droute_end_iter 64 -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]

# Sign-off's check on a DEF of the layout, by the open tool
proc violations {label} {
  global work check_script
  set def $work/$label.def
  write_def $def
  exec env LEFS=$::env(ANTENNA_LEFS) DEF=$def REPORT=$work/$label.rpt VIOLATIONS=$work/$label.txt \
    openroad -threads 4 -no_splash -exit $check_script \
    > $work/$label.log 2>@1
  set found {}
  set list [open $work/$label.txt]
  while {[gets $list line] >= 0} {
    lappend found $line
  }
  close $list
  puts "Antennas $label: [llength $found] pins on broken rules [lrange $found 0 7]"
  return $found
}

# The buffer goes just off the SRAM's edge, straight across from the pin, and
# legalization takes it out of the halo
proc beside_pin {inst iterm} {
  set box [$inst getBBox]
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    error "no shape on [$inst getName]/[[$iterm getMTerm] getName]"
  }
  if {$y - [$box yMin] < [$box yMax] - $y} {
    set y [expr {[$box yMin] - 2000}]
  } else {
    set y [expr {[$box yMax] + 2000}]
  }
  return [list $x $y]
}

set added 0
for {set round 1} {$round <= 3} {incr round} {
  set found [violations check_$round]
  if {[llength $found] == 0} {
    break
  }
  remove_fillers
  global_route -start_incremental
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend placed $inst
      $inst setPlacementStatus LOCKED
    }
  }
  set nets {}
  foreach entry $found {
    lassign $entry net_name pin_name
    regexp {^(.*)/([^/]+)$} $pin_name -> inst_name mterm_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      error "antenna rule broken at $pin_name, which is not an SRAM pin"
    }
    set iterm [$inst findITerm $mterm_name]
    lassign [beside_pin $inst $iterm] x y
    lappend nets [$iterm getNet]
    set buffer [insert_buffer -buffer_cell [get_lib_cells */sky130_fd_sc_hd__buf_4] \
      -load_pins [get_pins [string map {\\ ""} $pin_name]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name antenna_sram -net_name antenna_sram_net]
    lappend nets [$iterm getNet]
    incr added
  }
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
  filler_placement $::env(FILL_CELLS)
  global_connect
}
if {[llength $found] > 0} {
  error "Antennas: [llength $found] pins still on broken rules after three rounds"
}
if {![design_is_routed]} {
  error "Antennas: nets left unrouted"
}
puts "Antennas: $added buffers at SRAM pins"
write_db $::env(ANTENNA_OUT)

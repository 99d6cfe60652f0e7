# One ECO round on the routed database, at one corner in one mode's constraints

set corner $::env(ECO_CORNER)
set rules [dict get {slow max fast min} $corner]
set work $::env(ECO_WORK)
file mkdir $work

read_liberty [dict get [list slow $::env(LIB_SLOW) fast $::env(LIB_FAST)] $corner]
read_liberty $::env(SRAM_LIB)
read_db $::env(ECO_IN)
set_dont_use $::env(DONT_USE)
source $::env(TIE_PADDING_TCL)
source [file join [file dirname [info script]] tie_check.tcl]
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source $::env(ECO_SDC)

# Sign-off's extraction reads some slews of the routed layout up to 13%
# above this round's own (run R37), so the slow rounds mend slew against a
# lower limit
if {$corner eq "slow"} {
  set_max_transition $::env(ECO_MAX_SLEW) [current_design]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Parasitics with sign-off's rules for this corner
set ::eco_rules $::env(RCX_DIR)/rules.openrcx.sky130A.$rules.calibre
set ::eco_route_args [list -droute_end_iter 64 -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]

proc report_slack {label} {
  global corner work
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::eco_rules
  write_spef $work/$label.spef
  read_spef $work/$label.spef
  puts [format "ECO %s at %s: setup WNS %.3f ns TNS %.2f ns, hold WNS %.3f ns TNS %.2f ns" $label $corner \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
}
report_slack before

# Repair, routing and extraction again, by the hook of the tools
remove_fillers
tie_neighbour_repair $::eco_route_args
source $::env(ECO_REPAIR_TCL)

# Long nets routed again can break the antenna rule again
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$::eco_route_args
}

filler_placement $::env(FILL_CELLS)
global_connect
tie_neighbour_check
set_placement_padding -masters [get_lib_cells */sky130_fd_sc_hd__conb_1] -left 0 -right 0
check_placement -verbose
if {![design_is_routed]} {
  error "ECO: nets left unrouted"
}
write_db $::env(ECO_OUT)
report_slack after

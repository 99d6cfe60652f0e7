# Repair of a routed layout, sourced by flow/eco.tcl
#
# laypnr's repair_routed_timing repairs on extracted wires, routes only what
# changed, extracts again and keeps a round only if it gains. Our own
# sequence of repair_timing and incremental routing lost slack instead,
# because the new nets took long detours round the old wires. Area is cheap
# at half utilization, so the repair may spend 20% of area on 1% of period.

set_opt_config -area_per_period 20
# Sign-off reads slews up to 12% above this extraction on some nets (run
# R33), so repair_design keeps that much in hand. Antennas are left to the
# ECO script's own rounds of diodes, since the repair's antenna buffers took
# the padding of a spare tie cell.
set arguments [list -extract_args [list -ext_model_file $::eco_rules] -route_args $::eco_route_args \
  -design_args [list -slew_margin 15 -cap_margin 15] -skip_antennas]
# A limits round mends slew and load alone: with its setup margin far below
# any slack it repairs no timing.
if {$::env(ECO_KIND) eq "setup"} {
  repair_routed_timing {*}$arguments -setup_margin $::env(ECO_SETUP_MARGIN) -skip_hold -all_gains
} elseif {$::env(ECO_KIND) eq "limits"} {
  repair_routed_timing {*}$arguments -setup_margin -100 -skip_hold
} else {
  repair_routed_timing {*}$arguments -hold_margin $::env(ECO_HOLD_MARGIN)
}

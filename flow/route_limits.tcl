# After global routing: slew and load limits on the final global routes
#
# The flow repairs slew and load on the first global routes, before timing
# repair, and the incremental routes after each repair then lead nets round
# the crowded channel between the log SRAMs and the first SRAM row, whose
# pins face each other there. In run R34 nets of 580 to 650 um between their
# pins took 1,650 to 2,050 um of global route, and 184 data pins broke the
# 0.5 ns slew limit at ss once extracted (worst 1.06 ns), while the repair
# of the routed layout that would mend them cost more setup slack than the
# layout had (run R34's ECO log). So the limits are repaired again here, on
# the routes that detailed routing follows, with ROUTE_SLEW_MARGIN percent
# of the limit kept in hand for what detailed routing and sign-off's
# extraction add, and the changed nets are routed again, until a round
# finds nothing or ROUTE_LIMIT_ROUNDS have run.

proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

set margin $::env(ROUTE_SLEW_MARGIN)
for {set round 1} {$round <= $::env(ROUTE_LIMIT_ROUNDS)} {incr round} {
  estimate_parasitics -global_routing
  puts "Route limits: round $round, [limit_violations] pins over a limit on the global routes"
  repair_design -slew_margin $margin -cap_margin $margin -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}
estimate_parasitics -global_routing
puts "Route limits: after $::env(ROUTE_LIMIT_ROUNDS) rounds, [limit_violations] pins over a limit on the global routes"

# Timing again on the new routes, the densest bins spread once more, then
# the guides that detailed routing reads
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100
global_route -start_incremental
detailed_placement
source [file join [file dirname [info script]] density_cap.tcl]
spread_dense_bins $::env(ROUTE_BIN_LIMIT)
global_route -end_incremental
estimate_parasitics -global_routing
puts "Route limits: [limit_violations] pins over a limit, setup WNS [format %.3f [worst_slack -max]] ns, hold WNS [format %.3f [worst_slack -min]] ns"
write_guides $::env(RESULTS_DIR)/route.guide

# Trial global route of the placed design, with timing at the slow corner

set build $::env(BUILD)

read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
read_db $build/place.odb
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Placement timing
estimate_parasitics -placement
puts "Placement: worst setup slack [format %.3f [worst_slack -max]] ns, total [format %.2f [total_negative_slack -max]] ns"

# Signals on met1 to met4, clocks on met3 and met4. The lower layers lose
# most capacity to cell pins and the supply rails.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

global_route -congestion_report_file $build/grt/congestion.rpt -allow_congestion -verbose
write_guides $build/grt/route.guide

estimate_parasitics -global_routing
puts "Global route: worst setup slack [format %.3f [worst_slack -max]] ns, total [format %.2f [total_negative_slack -max]] ns"
report_checks -path_delay max -group_path_count 5 -format end > $build/grt/worst_paths.rpt
report_checks -path_delay max -digits 3 >> $build/grt/worst_paths.rpt

write_db $build/grt.odb
write_def $build/grt.def

# Clocks, the same in every mode

create_clock -name clk_rx -period 9.09 [get_ports clk_rx]
create_clock -name clk_evt -period 9.09 [get_ports clk_evt]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
create_clock -name scan_clk -period 50.0 [get_ports scan_clk]

set_clock_uncertainty -setup 0.27 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The flow sources the constraints again after the tree is built, and create_clock
# would leave the clocks ideal.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The functional clocks are asynchronous to each other, but they get no clock
# groups. crossings.tcl bounds each crossing by name, so that a crossing nobody
# planned is timed as a plain path and shows up.

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

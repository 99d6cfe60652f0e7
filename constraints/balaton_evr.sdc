# balaton_evr constraints for synthesis and layout, the three modes at once

set constraints_dir [file dirname [info script]]
source [file join $constraints_dir clocks.tcl]

# test_mode and scan_en stay free here, so that one run repairs the functional,
# shift and capture paths and times scan_en to every scan flop and clock gate
# test pin. The sign-off modes hold them by case analysis.

source [file join $constraints_dir memories.tcl]
source [file join $constraints_dir multicycle.tcl]

set rx_clock clk_rx
set trigger_clock clk_evt
set ring_clock clk_ring
source [file join $constraints_dir ports.tcl]

# Ring ports in capture
# In capture the ring node runs on scan_clk, so its ports carry the same
# budgets against scan_clk too, and layout repairs their hold there as well.
set scan_outside [dict get $outside scan_clk]
set_input_delay {*}$scan_outside -max 16.0 -add_delay $ring_inputs
set_input_delay {*}$scan_outside -min 0.0 -add_delay $ring_inputs
set_output_delay {*}$scan_outside -max 18.0 -add_delay $ring_outputs
set_output_delay {*}$scan_outside -min 0.0 -add_delay $ring_outputs

source [file join $constraints_dir crossings.tcl]

# Test straps
# Sign-off holds test_mode and test_domain constant in every mode, so their
# paths through the reset bypass muxes never reach a register there. Free in
# this file, they would be bound to one fast period from their pins to every
# reset pin of the block and drive repair for nothing, so they get one
# scan_clk period instead.
set_max_delay 50.0 -ignore_clock_latency -from [get_ports {test_mode test_domain*}]

# Clock muxes
# With the mode pins free, each controller's OR passes both its own clock and
# scan_clk as far as the timer can tell, but only one of them ever passes it.
# The groups also cut scan_en's path into each fast controller's own
# synchronizer. That path cannot take a one-period bound, because scan_en's
# budget against scan_clk is 20 ns, and the window opens only eight fast cycles
# after the synchronized fall.
set_clock_groups -logically_exclusive -group clk_rx -group scan_clk
set_clock_groups -logically_exclusive -group clk_evt -group scan_clk
set_clock_groups -logically_exclusive -group clk_ring -group scan_clk

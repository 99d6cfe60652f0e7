# balaton_evr scan shift mode

set constraints_dir [file dirname [info script]]
source [file join $constraints_dir clocks.tcl]

# Shift: test_mode and scan_en high open every scan_clk gate and close the
# clk_ring gate. Every register then loads its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints_dir memories.tcl]
source [file join $constraints_dir multicycle.tcl]

set rx_clock clk_rx
set trigger_clock clk_evt
set ring_clock scan_clk
source [file join $constraints_dir ports.tcl]

# With every register on its scan input, no functional port is sampled or
# observed while the chains shift.
set_false_path -from [get_ports {rx_data* rx_k* ring_in_data* ring_in_valid}]
set_false_path -to [get_ports {trig_pulse* trig_code* ring_out_data* ring_out_valid}]

source [file join $constraints_dir crossings.tcl]

# Controller muxes
# The fast gate's enable comes from registers, the synchronized test_mode and
# the pulse window, which the timer cannot hold, so both clocks reach the domain
# through the controller's OR. The window stays closed while scan_en is high,
# so only one of them ever passes the OR.
set_clock_groups -logically_exclusive -group clk_rx -group scan_clk
set_clock_groups -logically_exclusive -group clk_evt -group scan_clk

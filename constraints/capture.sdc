# balaton_evr at-speed capture mode

set constraints_dir [file dirname [info script]]
source [file join $constraints_dir clocks.tcl]

# Capture: scan_en low closes every scan_clk gate of the fast controllers, and
# test_mode closes the clk_ring gate. test_domain stays free, so both fast
# controllers pass their two pulses here and scan_clk reaches the ring node.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The chains take scan_in only while scan_en is high, so in this mode its value
# never reaches a register.
set_case_analysis 0 [get_ports scan_in*]

source [file join $constraints_dir memories.tcl]
source [file join $constraints_dir multicycle.tcl]

set rx_clock clk_rx
set trigger_clock clk_evt
set ring_clock scan_clk
source [file join $constraints_dir ports.tcl]

source [file join $constraints_dir crossings.tcl]

# Paths between domains are not captured at speed, because in one capture only
# one domain receives a clock. crossings.tcl still bounds them here.

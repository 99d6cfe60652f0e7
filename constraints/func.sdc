# balaton_evr functional mode

set constraints_dir [file dirname [info script]]
source [file join $constraints_dir clocks.tcl]

# Functional mode: each controller passes its own clock and keeps its scan_clk
# gate closed, and the resets go through their synchronizers.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The chains take scan_in only while scan_en is high, so in this mode its value
# never reaches a register.
set_case_analysis 0 [get_ports scan_in*]

source [file join $constraints_dir memories.tcl]
source [file join $constraints_dir multicycle.tcl]

set rx_clock clk_rx
set trigger_clock clk_evt
set ring_clock clk_ring
source [file join $constraints_dir ports.tcl]

source [file join $constraints_dir crossings.tcl]

# Port drivers, loads and budgets
# The mode names the clock of each interface in rx_clock, trigger_clock and
# ring_clock. Budgets count from the mean clock arrival at the registers.

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

set outside [dict create]
foreach clock [lsort -unique [list $rx_clock $trigger_clock $ring_clock scan_clk]] {
    dict set outside $clock [at_mean_arrival $clock]
}

# SerDes words
set rx_inputs [get_ports {rx_data* rx_k*}]
set_input_delay {*}[dict get $outside $rx_clock] -max 4.0 $rx_inputs
set_input_delay {*}[dict get $outside $rx_clock] -min 0.0 $rx_inputs

# Trigger outputs
set trigger_outputs [get_ports {trig_pulse* trig_code*}]
set_output_delay {*}[dict get $outside $trigger_clock] -max 4.5 $trigger_outputs
set_output_delay {*}[dict get $outside $trigger_clock] -min 0.0 $trigger_outputs

# Register ring
set ring_inputs [get_ports {ring_in_data* ring_in_valid}]
set_input_delay {*}[dict get $outside $ring_clock] -max 16.0 $ring_inputs
set_input_delay {*}[dict get $outside $ring_clock] -min 0.0 $ring_inputs

set ring_outputs [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}[dict get $outside $ring_clock] -max 18.0 $ring_outputs
set_output_delay {*}[dict get $outside $ring_clock] -min 0.0 $ring_outputs

# Scan
set scan_inputs [get_ports {scan_in* scan_en}]
set_input_delay {*}[dict get $outside scan_clk] -max 20.0 $scan_inputs
set_input_delay {*}[dict get $outside scan_clk] -min 0.0 $scan_inputs

set scan_outputs [get_ports scan_out*]
set_output_delay {*}[dict get $outside scan_clk] -max 20.0 $scan_outputs
set_output_delay {*}[dict get $outside scan_clk] -min 0.0 $scan_outputs

# The layout flow stitches the chains. Until then scan_out is tied low and this
# exception would match nothing.
if {[llength [get_fanout -from [get_ports scan_in*] -endpoints_only -trace_arcs all]]} {
    # The chains shift on scan_clk alone, so no functional clock ever sends the
    # last register of a chain to scan_out.
    set_false_path -from [get_clocks {clk_rx clk_evt clk_ring}] -to $scan_outputs
}

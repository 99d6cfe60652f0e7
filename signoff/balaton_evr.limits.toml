# BALATON-EVR limits, the specification's, for the flat level balaton_evr
kind = "block"
kit = "sky130hd"

# Twice the planned 76,000 cells at 12 slices
cells = 152000

# Setup at ss, hold at ss and ff, power and IR at typical
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3

# Signals up to met4, power on met4 and met5
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# Each 512x32 SRAM is taken at 6 mW for IR drop
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

# Crossings and asynchronous inputs, one 110 MHz period at most
[timing]
max_delay_ns = 9.09

[[timing.clock]]
name = ["clk_rx", "clk_evt"]
modes = ["func", "shift", "capture"]
period_ns = 9.09

[[timing.clock]]
name = "clk_ring"
modes = ["func", "shift", "capture"]
period_ns = 40.0

[[timing.clock]]
name = "scan_clk"
modes = ["func", "shift", "capture"]
period_ns = 50.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.27]

# SerDes words
[[timing.port]]
name = ["rx_data", "rx_k"]
modes = ["func", "capture"]
input_ns = [0.0, 4.0]

# Trigger outputs
[[timing.port]]
name = ["trig_pulse", "trig_code"]
modes = ["func", "capture"]
output_ns = [0.0, 4.5]

# Register ring
[[timing.port]]
name = ["ring_in_data", "ring_in_valid"]
modes = ["func", "capture"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["ring_out_data", "ring_out_valid"]
modes = ["func", "capture"]
output_ns = [0.0, 18.0]

# Scan
[[timing.port]]
name = ["scan_in", "scan_en"]
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_out"
modes = ["shift", "capture"]
output_ns = [0.0, 20.0]

# Driver and load at every port
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

# Outline fixed at RTL freeze: 2915.02 by 2333.76 um, the frozen netlist's
# standard-cell area at 55% of the area open to the placer, within 7 mm2
[[goal]]
figure = "die_area_um2"
max = 6803000

# Fire rate per slice and log rate, entries per cycle
[[goal]]
figure = "bench_fire_rate_per_slice"
min = 1.0

[[goal]]
figure = "bench_log_rate"
min = 1.0

# Entry match to trigger pin at zero trim, in clk_evt cycles
[[goal]]
figure = "bench_trigger_latency_cycles"
max = 4

[[goal]]
figure = "bench_trigger_latency_spread_cycles"
max = 0

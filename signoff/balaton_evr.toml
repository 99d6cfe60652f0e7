# Sign-off of balaton_evr, the flat and only level
include = "signoff/balaton_evr.limits.toml"
design = "design.json"

# The flow's build folder, which make's BUILD may move
[vars]
build = "build/flow"

[files]
synth = "$build/final/balaton_evr.synth.v"
def = "$build/final/balaton_evr.def"
gds = "$build/final/balaton_evr.gds"

# Modes, functional first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# SRAMs
# The layout uses a run-time copy of the kit's LEF with antenna gate area
# on each input, so that nets into the SRAMs are repaired and judged
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*u_macro/addr0", "*u_macro/addr1", "*u_macro/wmask0"]
reason = "The SRAM view limits these pins to 0.04 ns, its fastest table entry, which no cell can drive. They are held to the 0.5 ns of the SDC, the limit the same view gives the SRAM's other inputs."

# Asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["ilk_permit"]
reason = "Machine-protection permits from outside pins with no clock, synchronized at the channel band"

[[crossing]]
scheme = "synchroniser"
from = ["evt_pll_locked"]
reason = "Lock status of the event clock PLL, an outside pin with no clock"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "evt_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "Each domain reset is asserted asynchronously and released through its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rx_rst_n", "evt_rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "In the test modes each reset pin bypasses its synchronizer and clears the domain directly, so the tester controls reset. It is held inactive while chains shift and capture."

[[crossing]]
scheme = "static"
from = ["test_mode", "test_domain"]
reason = "Test straps, set before a pattern starts and held through shift and capture"

# Elastic buffer, clk_rx to clk_evt
[[crossing]]
scheme = "synchroniser"
from = ["u_ebuf.wr_gray_q", "u_ebuf.wr_running_q", "u_decoder.out_valid_q"]
reason = "Gray-coded write pointer, the write side's running flag and the link flag (the decoder's valid register, which is its link_up output), each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ebuf.storage_q"]
to = ["u_ebuf.rd_word_q"]
reason = "A FIFO word is read only after the synchronized write pointer has passed it"

# Register ring handshake, clk_ring and clk_evt
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req", "u_regfile.ack", "u_regfile.evt_alive"]
reason = "Four-phase request and acknowledge, and the clk_evt alive flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.req_write", "u_ring.req_addr", "u_ring.req_wdata"]
to = ["u_regfile.access_write", "u_regfile.access_addr", "u_regfile.access_wdata"]
reason = "Held request registers, loaded only while req and the synchronized ack are low and copied after the synchronized req rises"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.ack_rdata", "u_regfile.ack_error"]
to = ["u_ring.read_data", "u_ring.error"]
reason = "Acknowledge data, held while ack is high and taken when the synchronized ack rises"

# Scan
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "Each scan_out carries the last register of its chain. The tester reads it only while scan_clk shifts every chain, so its path from a functional clock is never used."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "The scan chains are stitched in the layout flow. The RTL leaves scan_in unread and ties scan_out low."

# Testbench run of the test modes. It is not a bench run because the gate-level runs hold
# scan_en low, and the final netlist shifts its chains where the RTL runs its function.
[[extra_bench]]
top = "balaton_evr_tb"
files = ["model/evr_model_pkg.sv", "tb/evr_scoreboard.sv", "tb/evr_stream_driver.sv", "tb/evr_ring_master.sv", "tb/evr_pin_monitor.sv", "tb/balaton_evr_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=modes"]

# Event-to-window latency against the buffer fill D, which the top-level
# bench never changes
[[extra_bench]]
top = "ebuf_depth_tb"
files = ["model/evr_model_pkg.sv", "tb/evr_stream_driver.sv", "tb/evr_ring_master.sv", "tb/evr_pin_monitor.sv", "tests/ebuf_depth_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2"]

# STATUS[7] read at known cycles: set while armed or open, the ARM clear,
# DISARM, evt_rst_n alone in mid-shot
[[extra_bench]]
top = "status_permit_tb"
files = ["model/evr_model_pkg.sv", "tb/evr_stream_driver.sv", "tb/evr_ring_master.sv", "tb/evr_pin_monitor.sv", "tests/status_permit_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2"]

# DISARM against a start event in every cycle around the race, and
# evt_rst_n swept across a ring read of ID and of an ENTRY word
[[extra_bench]]
top = "access_race_tb"
files = ["model/evr_model_pkg.sv", "tb/evr_stream_driver.sv", "tb/evr_ring_master.sv", "tb/evr_pin_monitor.sv", "tests/access_race_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2"]

# Coverage points that no input reaches
[[coverage.exclude]]
module = "evr_event_orderer"
text = ["return sum[16] ? '1 : sum[15:0];"]
reason = "LOG_DROP saturation. ARM clears both counts, and one shot drops at most 9 x 512 fired records and 8 x 9 x 512 cut records, below 65535."

[[coverage.exclude]]
module = "evr_register_file"
text = ["end else if (order_sum[16]) begin"]
reason = "ORDER_ERR saturation. ARM clears the count, and one shot skips at most 9 x 512 entries, below 65535."

[[coverage.exclude]]
module = "evr_ring_node"
text = ["default: node_state <= NODE_IDLE;"]
reason = "The node state has three values in two bits, and only reset and the three named states assign it."

# The register file's assertion that proves the two-cycle slice readback
[[fault]]
patch = "tests/faults/slice_select_late.patch"
fails = "bench"

# Faults of the STATUS[7] logic. Sign-off's bench check runs only the
# design's own testbench, so each of these is judged by the STATUS[7]
# testbench itself, run by tests/bench.mk: the bit without the ARM clear,
# then mutants of the logic that sign-off's mutant draw does not reach (the
# set in armed alone, one permit bit, the clear winning over the set, a
# reset that sets the bit, the bit read as 0)
[[fault]]
patch = "tests/faults/status_no_arm_clear.patch"
command = "make -f tests/bench.mk status_permit"
says = "BENCH FAIL"

[[fault]]
patch = "tests/faults/status_armed_only.patch"
command = "make -f tests/bench.mk status_permit"
says = "BENCH FAIL"

[[fault]]
patch = "tests/faults/status_permit_bit0.patch"
command = "make -f tests/bench.mk status_permit"
says = "BENCH FAIL"

[[fault]]
patch = "tests/faults/status_clear_wins.patch"
command = "make -f tests/bench.mk status_permit"
says = "BENCH FAIL"

[[fault]]
patch = "tests/faults/status_reset_set.patch"
command = "make -f tests/bench.mk status_permit"
says = "BENCH FAIL"

[[fault]]
patch = "tests/faults/status_read_zero.patch"
command = "make -f tests/bench.mk status_permit"
says = "BENCH FAIL"

# Faults of the access race and reset mends, each judged by the testbench
# that was written for it: the register file deaf to the timebase's DISARM
# refusal, the acknowledge data cleared by the clk_evt reset, and the
# address and data in front of each storage without a reset given one
# again. The two reset testbenches reach the registers inside the design,
# which the mutant builds rename, so they run from tests/bench.mk and not as
# extra benches.
[[fault]]
patch = "tests/faults/disarm_refusal_ignored.patch"
command = "make -f tests/bench.mk access_race"
says = "BENCH FAIL"

[[fault]]
patch = "tests/faults/ack_data_reset.patch"
command = "make -f tests/bench.mk access_race"
says = "BENCH FAIL"

# The refusal pulse in front of ACCESS_ERR without its reset: a refusal in the
# clk_evt cycle before evt_rst_n is counted after the reset. The access race
# testbench reads ACCESS_ERR after every reset of its ring read sweep.
[[fault]]
patch = "tests/faults/access_refused_reset.patch"
command = "make -f tests/bench.mk access_race"
says = "BENCH FAIL"

[[fault]]
patch = "tests/faults/slice_port_reset.patch"
command = "make -f tests/bench.mk reset_skew"
says = "BENCH FAIL"

[[fault]]
patch = "tests/faults/log_port_reset.patch"
command = "make -f tests/bench.mk reset_skew"
says = "BENCH FAIL"

[[fault]]
patch = "tests/faults/ebuf_count_reset.patch"
command = "make -f tests/bench.mk ebuf_skew"
says = "BENCH FAIL"

[[fault]]
patch = "tests/faults/decoder_word_reset.patch"
command = "make -f tests/bench.mk ebuf_skew"
says = "BENCH FAIL"

# test_mode straight into the fast gate and the capture selection, as in
# release 1.5, judged by the mode change testbench with its windowed gate model
[[fault]]
patch = "tests/faults/test_mode_unsynchronized.patch"
command = "make -f tests/bench.mk mode_change"
says = "BENCH FAIL"

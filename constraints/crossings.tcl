# Clock domain crossings and asynchronous inputs
# Each path is bounded to one fast period, measured without clock latency, and has
# no hold check.

# Asynchronous inputs
# The permits, the PLL lock and the resets arrive with no clock, and test_mode
# and test_domain are static. A bound from the port covers the synchronizer input
# and, in the test modes where a reset bypasses its synchronizer, every register
# of the domain.
set asynchronous_inputs [get_ports {ilk_permit* evt_pll_locked rx_rst_n evt_rst_n ring_rst_n test_mode test_domain*}]
set_max_delay 9.09 -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# Synchronizers
# Every first stage in the elastic buffer, the ring node and the register file
# takes a signal of another clock: the Gray write pointer, the running and link
# flags, the ring request, its acknowledge and the clk_evt alive flag.
set first_stages [get_pins {u_ebuf*stage1_q*/D u_ring*stage1_q*/D u_regfile*stage1_q*/D}]
set_max_delay 9.09 -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages

# FIFO words
# The elastic buffer reads a word only after the synchronized write pointer has
# passed it, so the word has been stable for at least two clk_evt cycles.
set fifo_words [get_cells u_ebuf*storage_q*]
set fifo_reads [get_cells u_ebuf*rd_word_q*]
set_max_delay 9.09 -ignore_clock_latency -from $fifo_words -to $fifo_reads
set_false_path -hold -from $fifo_words -to $fifo_reads

# Ring request
# The ring node loads its request registers only while req and the synchronized
# ack are low, and the register file copies them after the synchronized req rises.
set ring_request [get_cells {u_ring*req_write* u_ring*req_addr* u_ring*req_wdata*}]
set access_copy [get_cells {u_regfile*access_write* u_regfile*access_addr* u_regfile*access_wdata*}]
set_max_delay 9.09 -ignore_clock_latency -from $ring_request -to $access_copy
set_false_path -hold -from $ring_request -to $access_copy

# Acknowledge data
# The register file holds the read data and error flag while ack is high, and the
# ring node takes them when its synchronized ack rises.
set acknowledge_data [get_cells {u_regfile*ack_rdata* u_regfile*ack_error*}]
set response_data [get_cells {u_ring*read_data* u_ring*error*}]
set_max_delay 9.09 -ignore_clock_latency -from $acknowledge_data -to $response_data
set_false_path -hold -from $acknowledge_data -to $response_data

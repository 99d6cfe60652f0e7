R27 Register bank load rates
============================

This record measures how often each register bank of the released RTL
loads, to choose the banks that release 1.2 gates. A bank is the flops that
share one clock and one enable. The load rate is the share of its clock's
cycles in which the enable is high, counted over the testbench's sustained
workload (``+test=workload``), which is also the run that gives sign-off's
power activity.

``make load-rates`` reads the RTL of release 1.1 (commit cbbffd0, given to it
as ``RTL_FILES`` from an export of that commit's ``rtl`` folder) into Yosys, flattens it, finds each register's enable, and writes the design back
as a netlist with a counter on every bank of eight or more flops. Synthesis
does not find the enable of a write at a computed index, so for the orderer's
queue entries, the elastic buffer's words and the slices' channel
configurations the script takes the enable from the RTL's own write and
index signals. The netlist then runs the workload in the simulator, where it
passes the workload's own checks (864 pulses compared), and counts 94,715
clk_evt cycles with every reset released. The unit power beside the table
is sign-off's power of each instance in the whole run on R26 (release 1.1),
summed by unit. "Top level" holds the clock trees, repair buffers and the
glue that synthesis left outside the units.

The workload loads 96 entries into each slice and fires them on consecutive
cycles. The orderer takes 864 records in 96 cycles, keeps the 222 that its
queue and log can hold (the bench checks the drop count), and the rest of
the run is the shot window with no entry due. So every bank with an enable
loads in under 7% of its cycles, and nearly all in under 0.1%. The banks at
a rate of one have no enable in the RTL: the sort network's stage registers,
the decoder's input registers, the ring node's output shift register and the
clock controllers' own flops. The word register at the elastic buffer's read
side and its write count load in nearly every cycle.

The tables below are written by ``scripts/load_table.py`` from the counts of
``make load-rates`` on the RTL of commit cbbffd0, and are copied here as it
printed them. The last column gives the decision of release 1.2 for each
bank. A bank under the H-tree stays ungated because a gate adds its own
delay to the clk_evt branch there and the trial trees of *R28 Clock trees
with gated banks* then missed the insertion limit. Where the flattened
netlist names a register after a port that it drives, the script gives the
register's own name.

.. list-table::
   :header-rows: 1

   * - Unit
     - Bank
     - Clock
     - Banks
     - Flops each
     - Load rate, mean
     - Load rate, highest
     - Gated
   * - Clock controllers
     - ``u_clkctl_rx.delay_q``
     - clk_rx
     - 1
     - 12
     - 1.00000
     - 1.00000
     - no: makes the clock
   * - Clock controllers
     - ``u_clkctl_evt.delay_q``
     - clk_evt
     - 1
     - 12
     - 1.00000
     - 1.00000
     - no: makes the clock
   * - Elastic buffer
     - ``u_ebuf.storage_q[*]``
     - clk_rx
     - 16
     - 20
     - 0.06247
     - 0.06248
     - no: read as a memory
   * - Elastic buffer
     - ``u_ebuf.depth_low_q``
     - clk_evt
     - 1
     - 20
     - 0.00001
     - 0.00001
     - no: under the H-tree (R28)
   * - Elastic buffer
     - ``u_ebuf.rd_word_q``
     - clk_evt
     - 1
     - 20
     - 0.99946
     - 0.99946
     - no: rate of one half or more
   * - Elastic buffer
     - ``u_ebuf.wr_count_q``
     - clk_rx
     - 1
     - 10
     - 0.99957
     - 0.99957
     - no: rate of one half or more
   * - Orderer
     - ``u_orderer.u_sort.stage_side``
     - clk_evt
     - 1
     - 5681
     - 1.00000
     - 1.00000
     - no: loads in every cycle
   * - Orderer
     - ``u_orderer.u_fired_queue.entry[*]``
     - clk_evt
     - 128
     - 44
     - 0.00002
     - 0.00002
     - gated
   * - Orderer
     - ``u_orderer.u_cut_queue.entry[*]``
     - clk_evt
     - 128
     - 31
     - 0.00000
     - 0.00000
     - gated
   * - Orderer
     - ``u_orderer.log_wdata_q``
     - clk_evt
     - 1
     - 73
     - 0.00234
     - 0.00234
     - gated
   * - Orderer
     - ``u_orderer.busy_q``
     - clk_evt
     - 1
     - 32
     - 0.00235
     - 0.00235
     - gated
   * - Orderer
     - ``u_orderer.window_count_q``
     - clk_evt
     - 1
     - 20
     - 0.02926
     - 0.02926
     - gated
   * - Orderer
     - ``u_orderer.log_count_q``
     - clk_evt
     - 1
     - 10
     - 0.00235
     - 0.00235
     - gated
   * - Register file
     - ``u_regfile.event_count, u_timebase.shot_number_q, u_timebase.ts_start_q``
     - clk_evt
     - 6
     - 16 to 48
     - 0.00000
     - 0.00001
     - no: under the H-tree (R28)
   * - Register file
     - ``u_regfile.access_wdata``
     - clk_evt
     - 1
     - 49
     - 0.01011
     - 0.01011
     - no: under the H-tree (R28)
   * - Register file
     - ``u_regfile.acc_wdata``
     - clk_evt
     - 1
     - 42
     - 0.00922
     - 0.00922
     - no: under the H-tree (R28)
   * - Register file
     - ``u_regfile.ack_rdata``
     - clk_evt
     - 1
     - 33
     - 0.01011
     - 0.01011
     - no: under the H-tree (R28)
   * - Register file
     - ``u_regfile.cfg_wdata``
     - clk_evt
     - 1
     - 25
     - 0.00076
     - 0.00076
     - no: under the H-tree (R28)
   * - Register file
     - ``u_regfile.slice_select``
     - clk_evt
     - 1
     - 20
     - 0.01011
     - 0.01011
     - no: under the H-tree (R28)
   * - Register file
     - ``u_regfile.log_rd_addr``
     - clk_evt
     - 1
     - 9
     - 0.00000
     - 0.00000
     - no: under the H-tree (R28)
   * - Ring node
     - ``u_ring.out_data, stage_data``
     - clk_ring
     - 1
     - 39
     - 1.00000
     - 1.00000
     - no: loads in every cycle
   * - Ring node
     - ``u_ring.read_data``
     - clk_ring
     - 1
     - 33
     - 0.04451
     - 0.04451
     - gated
   * - Ring node
     - ``u_ring.req_wdata``
     - clk_ring
     - 4
     - 8
     - 0.04451
     - 0.04451
     - gated
   * - Ring node
     - ``u_ring.req_addr``
     - clk_ring
     - 2
     - 8
     - 0.04451
     - 0.04451
     - gated
   * - Ring node
     - ``u_ring.command``
     - clk_ring
     - 1
     - 9
     - 0.04451
     - 0.04451
     - gated
   * - Shot log
     - ``u_log_lo.p1_rdata, u_log_hi.p1_rdata``
     - clk_evt
     - 1
     - 64
     - 0.00000
     - 0.00000
     - no: under the H-tree (R28)
   * - Slice
     - ``gen_slice[*].u_slice.channel_config[*]``
     - clk_evt
     - 72
     - 22
     - 0.00001
     - 0.00001
     - no: under the H-tree (R28)
   * - Slice
     - ``gen_slice[*].u_slice.queue_entry``
     - clk_evt
     - 27
     - 32
     - 0.00103
     - 0.00103
     - no: under the H-tree (R28)
   * - Slice
     - ``gen_slice[*].u_slice.gen_decide[*].spacing``
     - clk_evt
     - 72
     - 9
     - 0.00038
     - 0.00051
     - no: under the H-tree (R28)
   * - Slice
     - ``gen_slice[*].u_slice.u_sram.p0_rdata``
     - clk_evt
     - 9
     - 32
     - 0.00000
     - 0.00000
     - no: under the H-tree (R28)
   * - Slice
     - ``gen_slice[*].u_slice.u_sram.p1_rdata``
     - clk_evt
     - 9
     - 32
     - 0.02216
     - 0.02216
     - no: under the H-tree (R28)
   * - Slice
     - ``gen_slice[*].u_slice.window_count``
     - clk_evt
     - 9
     - 19
     - 0.02928
     - 0.02928
     - no: under the H-tree (R28)
   * - Slice
     - ``gen_slice[*].u_slice.last_offset``
     - clk_evt
     - 9
     - 18
     - 0.00101
     - 0.00101
     - no: under the H-tree (R28)
   * - Slice
     - ``gen_slice[*].u_slice.fire_mask, fire_vernier``
     - clk_evt
     - 9
     - 14
     - 0.00101
     - 0.00101
     - no: under the H-tree (R28)
   * - Slice
     - ``gen_slice[*].u_slice.read_index``
     - clk_evt
     - 9
     - 9
     - 0.00105
     - 0.00105
     - no: under the H-tree (R28)
   * - Stream decoder
     - ``u_decoder.frame_data_q``
     - clk_rx
     - 1
     - 64
     - 1.00000
     - 1.00000
     - no: loads in every cycle
   * - Stream decoder
     - ``u_decoder.crc_q``
     - clk_rx
     - 1
     - 16
     - 0.00003
     - 0.00003
     - gated
   * - Stream decoder
     - ``u_decoder.gap_q``
     - clk_rx
     - 1
     - 8
     - 1.00000
     - 1.00000
     - no: loads in every cycle
   * - Timebase
     - ``u_timebase.timestamp_payload_q``
     - clk_evt
     - 1
     - 48
     - 0.00000
     - 0.00000
     - no: under the H-tree (R28)
   * - Timebase
     - ``u_timebase.load_value_q``
     - clk_evt
     - 1
     - 48
     - 0.00000
     - 0.00000
     - no: under the H-tree (R28)
   * - Timebase
     - ``u_timebase.window_payload_q``
     - clk_evt
     - 1
     - 32
     - 0.00002
     - 0.00002
     - no: under the H-tree (R28)
   * - Timebase
     - ``u_timebase.window_count``
     - clk_evt
     - 1
     - 21
     - 0.02929
     - 0.02929
     - no: under the H-tree (R28)
   * - Trigger channel
     - ``gen_chan[*].u_channel.code_store``
     - clk_evt
     - 72
     - 51
     - 0.00000
     - 0.00000
     - no: under the H-tree (R28)
   * - Trigger channel
     - ``gen_chan[*].u_channel.remaining``
     - clk_evt
     - 72
     - 8
     - 0.00025
     - 0.00038
     - no: under the H-tree (R28)

680 banks hold 25014 of the 25798 flops.

.. list-table::
   :header-rows: 1

   * - Unit
     - Power (mW)
   * - Slice
     - 83.3
   * - Top level
     - 73.8
   * - Orderer
     - 61.8
   * - Trigger channel
     - 36.6
   * - Shot log
     - 12.5
   * - Register file
     - 3.7
   * - Elastic buffer
     - 2.4
   * - Timebase
     - 1.5
   * - Stream decoder
     - 0.6
   * - Ring node
     - 0.2
   * - Clock controllers
     - 0.2
   * - Interlock gate
     - 0.1

What was not measured
---------------------

Banks of fewer than eight flops are not listed (784 flops in all). The
trigger channels' code store is listed as one bank of 51 flops, its eight
entries and its write pointer under the one enable ``delayed``, since each
entry alone holds six flops. The rates are those of this workload only. A
shot that fires every slice in every cycle loads the queue entries and the
fire registers at up to the rates that the orderer's drain allows, which this
run does not show.

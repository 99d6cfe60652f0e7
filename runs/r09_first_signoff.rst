R09 First full sign-off run
===========================

The whole flow from the RTL of commit 7d5b456 ran to GDS in 4 min 54 s on
10 threads (synthesis 78,276 cells, die 6.80 mm2, router violations 0),
and the whole sign-off run on that layout took 44 minutes. It passed 22
checks (lock, design, size, bench, coverage, mutants, structure, equiv,
rtl, placement, macros, grid, antenna, routing, parasitics, corners, power,
ir, sdc, constrained, exceptions, goals) and failed eight::

  FAIL  crossings    fail synchroniser/u_ebuf.wr_gray_q: u_ebuf.wr_gray_q[0] reaches scan_out[0], which is no flip-flop
  FAIL  gatesim      fail synth/test=reset_min,seed=3: ENTRY 0,20 reads 0x95613264 after a refused write (old 0x28f03572, ...)
  FAIL  electrical   fail slew/func/ss_100C_1v60: 257 pins over; worst rebuffer92810/A 1.433 ns (at most 0.5)
  FAIL  slack        fail setup/func/ss_100C_1v60: -0.178 ns, u_orderer.u_cut_queue.read_ptr_q[5] to u_orderer.log_wdata_q[37]; 7 of 62740 endpoints miss
  FAIL  slack        fail hold/capture/ff_n40C_1v95: -0.044042 ns, ring_in_data[5] to u_ring.stage_data[5]
  FAIL  clocks       fail slew/func/tt_025C_1v80: 157.51 ps (at most 150), u_clkctl_evt.delay_q[0]/CLK; 12 of 25799 pins over
  FAIL  lvs, drc     fail gds/wires: met1 to met5 fill shapes of the database are missing from the GDS
  FAIL  drc          fail rule/ct.1_b: 88 of 'maximum length of mcon : 0.17um', in the orderer's sort flops (sdfstp_1) in the east strip
  ERROR record       runs/signoff.csv has no row for balaton_evr

The project's own checks on the same layout passed but for one figure:
clk_evt insertion is 4.657 ns at ss in func and capture against 4.5 ns.
Skew is 0.579 ns in clk_evt and 0.020 ns in clk_rx, the hold buffers take
0.15% of the cell area, utilization is 50.2% of the plan's placeable core,
the scan flush shifts all 16 chains (25,775 flops) and no control output is
unknown after the resets.

Causes and fixes
----------------

* crossings: chain 0 ended on the elastic buffer's Gray pointer, so its
  output reached scan_out. The stitching now ends no chain on a
  synchronizer's first stage or a crossing's source.
* gatesim: a bench fault. The evt-reset write test compared against an SRAM
  word it had never written, which netlist runs start at random. It now
  writes the old word first. The design was right.
* hold in capture: layout timed the ring ports against clk_ring only, while
  in capture the ring node runs on scan_clk. The layout constraints now give
  the ring ports their budgets against scan_clk too.
* gds/wires: the GDS merge leaves metal fill out. Fill is turned off until
  the merge carries it, since sign-off does not judge density.
* Not fixed yet: the slew misses after routing (long wires left on
  rebuffer cells and on the SRAM read outputs to their capture registers),
  the orderer's cut-queue read at ss, the clk_evt controller flops' clock
  slew at the port, and the mcon length markers. The last are clustered in
  the orderer's sort flops, where the router's li1 to met1 vias meet the
  cells' own contacts; that diagnosis is not confirmed.

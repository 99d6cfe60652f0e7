R10 Second routed layout and a partial sign-off
===============================================

The fixes of R09 (chain ends, ring ports in capture, the bench's evt-reset
test), metal fill turned off and the clk_evt and clk_rx controller flops on
a clkbuf_8 of their own went into a second build from the frozen RTL
(commit 62f7317, 3 min 48 s to GDS on 10 threads, 78,414 cells, router
violations 0). Sign-off ran on it with only crossings, slack, clocks,
electrical and antenna, to see the fixes within the session, and gatesim on
the synthesized netlist. The routed netlist was proved equal to the RTL
(equivalence check, exit 0, 16 s).

.. list-table::
   :header-rows: 1

   * - Check
     - R09
     - R10
   * - crossings
     - 14 of 15, chain 0 ending on the Gray pointer
     - 15 of 15
   * - clocks
     - 30 of 33, controller flops at 157.5 ps of clock slew at tt
     - 33 of 33
   * - gatesim (synthesized netlist)
     - reset_min runs failed, bench fault
     - passed
   * - electrical
     - 257 pins over 0.5 ns at ss, worst 1.43 ns
     - 19 pins over, worst 0.575 ns
   * - setup at ss
     - -0.178 ns, orderer cut-queue read, 7 endpoints
     - -1.091 ns, register file slice readback, 25 endpoints
   * - recovery at ss
     - met
     - -0.761 ns, clk_evt reset to the channel band, 2,823 endpoints
   * - hold in capture at ff
     - -0.044 ns, ring_in_data to u_ring.stage_data
     - -0.039 ns, the same path
   * - antenna
     - passed, SRAM inputs not judged
     - 3 nets, SRAM inputs judged with the LEF's gate area
   * - clk_evt insertion at ss (own check)
     - 4.657 ns
     - 4.581 ns
   * - clk_evt skew at ss (own check)
     - 0.579 ns
     - 0.447 ns

The fixes did what they were for. The timing figures moved a long way for
small changes: the same RTL and placement gave -0.18 ns of setup in R09 and
-1.09 ns here, and a recovery miss appeared. Both new misses are long
nets across the die (the register file in the south band reading slices in
the north band, and the clk_evt reset from the south band to the channel
band) that repair reaches only partly. The fix to try is a reset tree and a
registered readback stage placed by script, like the scan_en tree, rather
than left to repair.

Not run on R10: drc, lvs, gatesim on the final netlist, power, ir and the
rest of the whole run. drc and lvs still stand as R09 left them.

R15 Reset trunk and the whole sign-off run
==========================================

R14's reset tree covered only 1,429 of the clk_evt reset's 14,952 pins.
Synthesis under the new layout constraints had put clock buffers and
inverting buffers (clkbuf, bufinv) on the reset, which the search for the
tree's root did not pass, so most reset pins kept the resizer's chains::

    u_rstsync_evt.stage2_q/Q   (2369, 11)     5.085
    load_slew79691/X           (1679, 2103)   8.410
    load_slew53645/X           (829, 1442)   10.306
    u_timebase.window_payload_q[29]/RESET_B          slack -0.539

The search now passes every buffer and inverter kind, and the tree's top
no longer leaves one net from the synchronizer to the four quadrants. A
spine of repeaters every 400 um runs from the root to a hub in the middle,
and chains run from there to a hub in each quadrant, which drives the top
buffers of the tree. Repeater sites that fall on an SRAM or its halo are
skipped. R15 built the tree for all 14,952 pins (11, 48 and 228 buffers
under the trunk).

R15 is the layout of commit 5edbcf3, built with 8 threads as CI builds it:
79,185 cells after synthesis, 6.80 mm2, 49.3% of the placeable core used
after routing. The ECO rounds started from positive slack and kept it:

.. list-table::
   :header-rows: 1

   * - ECO round
     - Before
     - After
   * - setup, slow corner, layout constraints
     - +0.327 ns, 305 pins at slew or load limits
     - +0.066 ns, 0 pins at limits
   * - hold, fast corner, layout constraints
     - +0.068 ns
     - +0.068 ns (nothing to repair)
   * - hold, fast corner, capture mode
     - +0.020 ns
     - +0.084 ns

Sign-off
--------

The whole sign-off run on R15 (all three modes at the three corners, 10
jobs) gave the results below against R09, the last whole run, and R10.

.. list-table::
   :header-rows: 1

   * - Check
     - R09 (whole run)
     - R10 (partial run)
     - R15 (whole run)
   * - slack, setup at ss
     - -0.178 ns
     - -1.091 ns
     - +0.074 ns in every mode
   * - slack, recovery at ss
     - met
     - -0.761 ns
     - met
   * - slack, hold
     - -0.044 ns (capture, ff)
     - -0.039 ns (capture, ff)
     - +0.078 ns (capture, ff)
   * - electrical (slew at ss)
     - 257 pins
     - 19 pins
     - passed
   * - antenna
     - passed (SRAM pins not judged)
     - 3 nets
     - passed
   * - drc
     - 88 ct.1_b markers, fill missing from the GDS
     - not run
     - passed, 0 markers
   * - lvs
     - fill missing from the GDS
     - not run
     - passed
   * - clocks, crossings, gatesim
     - 3 checks failed
     - passed (gatesim on the synthesized netlist only)
     - passed
   * - record
     - no runs/signoff.csv
     - not run
     - written by this run

The run's verdict was SIGNOFF FAIL, and every failing item was a row of
signoff/pending under which nothing failed any more: setup, recovery and
capture hold, slew, the antenna nets, ct.1_b, the fill in the GDS and the
record. The rows were removed. The 25 other checks passed, among them
gatesim on the final netlist from four starts, rtl, equiv, crossings,
clocks, sdc, constrained, exceptions, mutants (29 of 30 and 20 of 20) and
the fault of the readback assertion. Further figures of the run: power
342 mW at tt (133 mW in the SRAMs, an estimate from their typical view),
static drop 0.06%, 7.91 m of wire, utilization of the core 70.5% with the
SRAMs.

The project's own checks all passed on R15: clk_evt insertion 4.451 ns and
skew 0.560 ns at the slow corner (limits 4.5 and 0.6), clk_rx 1.441 and
0.019 ns, hold buffers 0.11% of cell area, utilization 49.3%, the scan
flush through 16 chains, the four-state reset check and the at-speed
pattern in both fast domains. The at-speed check first failed in clk_rx,
because the timed simulation turned the scan_en synchronizer's first stage
unknown on a setup violation, and passed once the first stages lost their
timing checks in the simulation (commit 5edbcf3). check-cases saw each own
check fail on its bad input.

Second whole run
----------------

With the pending list emptied, a second whole run on the same layout (at
commit 8a09c2c, 8 jobs, 48 minutes) gave::

    PASS  slack        66 of 66 items passed, 724 s
    PASS  electrical   28 of 28 items passed, 678 s
    PASS  clocks       33 of 33 items passed, 1121 s
    PASS  routing      6 of 6 items passed, 1301 s
    PASS  lvs          10 of 10 items passed, 1662 s
    PASS  drc          3 of 3 items passed, 2598 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS balaton_evr: 31 passed; not applicable: frozen, rebuilt, levels

A clean clone of the same commit, run as CI runs it with an empty HOME,
built the same synthesized netlist, floorplan and placement bit for bit,
reached the same final timing (+0.066 ns at the slow corner in the layout
constraints), passed sign-off's placement, macros, grid, routing and slack
checks and the equivalence proof, and took 33 minutes while the second
whole run shared the machine.

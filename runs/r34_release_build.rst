R34 Release build of the 1.4 sources with release 1.1's tree
===========================================================

R34 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit
ab27410 with an empty build folder and an empty HOME, at 8 threads: the
sources of release 1.4 (STATUS[7] in the RTL, the corrected spare plan, the
reset root at the centre hub, the ECO rounds' margins and tie repair) with
release 1.1's H-tree, after the region tree of R32 and R33 had failed the
equivalence proof. CI (``bash .ci/run``) ran beside it on another clean
clone of ab27410 and passed in 2,508 s, sharing the machine with R34 and a
trial build, so its time says little about the 30 minutes aimed at.

Sign-off
--------

::

  FAIL  electrical   19 of 28 items passed, 595 s
          fail slew/func/ss_100C_1v60: 184 pins over; worst rebuffer4077/A 1.06 ns (at most 0.5)
  PASS  slack        66 of 66 items passed, 620 s
  PASS  lvs          10 of 10 items passed, 1624 s
  N/A   record       27 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL balaton_evr (not signed off): 29 passed; failed: electrical;
    not applicable: frozen, rebuilt, levels, record

Every other check passed: lock, design, size, bench (18 runs), coverage,
mutants, faults (7 of 7), gatesim, equiv, rtl, structure, crossings,
placement, macros, grid, routing, antenna, power, ir, drc, clocks, sdc,
constrained, exceptions, corners and parasitics. Setup is +0.464 ns at ss
and hold +0.096 ns at ff in every mode; power 345.5 mW at tt on the
workload (an estimate), 72.7 mW of it in the clock tree; cell area
1,579,811 um2; wire 7.967 m.

The electrical check fails on the slew of data nets, 184 pins over 0.5 ns at
ss, the worst 1.06 ns into ``rebuffer4077``. Its input net runs 1,870 um
round the west log SRAM between cells 630 um apart, and the other worst
nets lie on the register file's buses and the south band's long wires. The
ECO rounds' repair, which keeps 15% of slew in hand, did not reach them;
release 1.1 passed this check on the same floorplan with 1% of spares and
no reset move. The cause is not settled.

Own checks
----------

::

  MISS clock_report slow func clk_evt: insertion delay 4.679 ns (limit 4.5)
  PASS clock_report slow func clk_evt: skew 0.402 ns (limit 0.6) over 25707 pins
  PASS hold_buffers: 256 buffers, 1081 um2, 0.07% of 1579811 um2 of cells (limit 2.0%)
  PASS spare reach orderer: 11470 registers, 0 farther than 100.0 um, worst 86.1 um
  PASS spare reach south: 1586 registers, 0 farther than 100.0 um, worst 91.4 um
  FAIL spare pins: 7788 pins of 2342 spare cells in 344 groups, 304 covered by met1 of another net
  PASS utilization routed: 72.0% of the area open to the placer (limit 73%)
  PASS scan_flush: 16 chains shift 25776 flops in shift mode

The spare pins fail as signoff/pending says: the layout carries no met1
obstruction over the spares (R33). Scan flush (16 chains), the at-speed
pattern per fast domain and the four-state check passed. The views were
built and ``make check-views`` passed on them (the LEF against the layout,
every Liberty view and every SDC against flat timing), every own check and
view check failed on its bad input as it must, and the densest 50 um bin is
87.6% (orderer strip). ``make signoff`` exited 2 for the failed sign-off
check and the two own misses.

The clk_evt insertion delay is 4.679 ns at ss against the 4.5 ns limit.
The latest register is in the orderer strip, under the H-tree tap
``ceswnwn``, whose local tree has three levels (0.79 ns, the first a
clkinv_4) and a balancing cell of 0.34 ns. The orderer strip holds 354
spare scan flops more than in release 1.1, all on the clk_evt tree. A
trial with release 1.1's tree balanced as in R33 (one cell only where a tap
is early by a whole cell) gave 4.635 ns on the same placement.

.. list-table::
   :header-rows: 1

   * - Part of the path
     - R26 (release 1.1 and 1.3)
     - R34
   * - Controller
     - 0.775 ns
     - 0.779 ns
   * - Trunk
     - 2.553 ns
     - 2.773 ns
   * - Balancing delay
     - 0.344 ns
     - 0.337 ns
   * - Local tree
     - 0.734 ns
     - 0.790 ns
   * - Insertion
     - 4.406 ns
     - 4.679 ns

R34 is not a release. Its figures stand in the README beside release 1.3's,
and signoff/pending lists its misses.

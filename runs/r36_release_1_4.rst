R36 Release build of 1.4
========================

R36 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit
df4f54c with an empty build folder and an empty HOME, at 8 threads, in
60.6 minutes: the sources of release 1.4 with the three changes of R35 (slew
and load repaired on the final global routes, the clk_evt spine along the
channels, leaves of the local trees aiming at 0.20 ns). Its synthesis,
floorplan and placement equal R34's, and from the tree on it equals run
R35h figure for figure.

Sign-off
--------

::

  PASS  electrical   28 of 28 items passed, 658 s
  PASS  clocks       33 of 33 items passed, 1041 s
  PASS  slack        66 of 66 items passed, 745 s
  PASS  lvs          10 of 10 items passed, 1530 s
  PASS  drc          3 of 3 items passed, 2405 s
  PASS  faults       7 of 7 items passed, 75 s
  N/A   record       27 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS balaton_evr: 30 passed; not applicable: frozen, rebuilt, levels, record

Every check passed: lock, design, size, bench (18 runs), structure, grid,
macros, antenna, placement, equiv, coverage, crossings, parasitics, gatesim
(24 runs), electrical, power, corners, slack, rtl, ir, exceptions, clocks,
sdc, constrained, mutants, routing, lvs, drc, goals and faults. The main
figures, at sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - R26 (release 1.1 and 1.3)
     - R34
     - R36
   * - Setup at ss, every mode
     - +0.192 ns
     - +0.464 ns
     - +0.257 ns
   * - Hold, every mode and corner (ff)
     - +0.099 ns
     - +0.096 ns
     - +0.097 ns
   * - Power at tt on the workload
     - 342.7 mW
     - 345.5 mW
     - 339.2 mW
   * - Of it clock network, registers, SRAMs, other gates
     - 72.1, 136.2, 133.0, 1.3 mW (R21's split)
     - 72.7 mW clock network
     - 66.4, 138.7, 133.0, 1.2 mW
   * - Register clock slew at tt, worst pin
     - -
     - -
     - 129.2 ps (at most 150)
   * - Port registers of clk_evt off their mean, ss
     - -
     - -
     - 0.169 ns over 504 registers
   * - Standard-cell area
     - 1,590,387 um2
     - 1,579,811 um2
     - 1,581,061 um2, of which spares 25,652 um2
   * - Routed wire
     - 7.954 m
     - 7.967 m
     - 7.949 m
   * - IR drop
     - 0.06%
     - 0.06%
     - 0.06%

Power and drop rest on the SRAM's typical-only view and are estimates.

Release run
-----------

``signoff run signoff/balaton_evr.toml --release`` on R36's build, in its
clone with the runs/signoff.csv that R36 wrote, in 49.0 minutes:

::

  PASS  record       29 of 29 items passed, 0 s
  SIGNOFF PASS balaton_evr: 31 passed; not applicable: frozen, rebuilt, levels

Nothing was open. A first
release run, started beside CI, was killed by the kernel for want of memory
after 19 minutes; the second ran alone.

CI (``bash .ci/run``) passed in 29.0 minutes with an empty HOME on another
clean clone of df4f54c, beside that first release run, and in 27.5 minutes
(1,647 s) alone on a clean clone of 0c06de7, whose changes after df4f54c are
records, documents and signoff/pending. It now runs the test
command beside the layout flow; with the two in a row, CI took 2,353 s on
commit 137d3a5.

Own checks
----------

::

  PASS clock_report slow func clk_evt: skew 0.428 ns (limit 0.6) over 25707 pins
  PASS clock_report slow func clk_evt: insertion delay 4.355 ns (limit 4.5)
  PASS clock_report slow func clk_rx: skew 0.010 ns (limit 0.6) over 428 pins
  PASS clock_report slow func clk_rx: insertion delay 1.422 ns (limit 4.0)
  PASS hold_buffers: 202 buffers, 931 um2, 0.06% of 1581061 um2 of cells (limit 2.0%)
  PASS spare reach orderer: 11470 registers, 0 farther than 100.0 um, worst 86.1 um
  PASS spare reach south: 1586 registers, 0 farther than 100.0 um, worst 91.4 um
  FAIL spare pins: 7788 pins of 2342 spare cells in 344 groups, 300 covered by met1 of another net
  PASS spare connections: 5681 tie and clock pins reached by their net's wire, 0 not
  PASS utilization routed: 72.0% of the area open to the placer (limit 73%)
  PASS scan_flush: 16 chains shift 25776 flops in shift mode
  PASS atspeed: clk_rx and clk_evt each took two pulses 9.09 ns apart, and the
       routed netlist at the slow corner unloaded as the zero-delay run
  PASS xcheck: control outputs known for 4000 ns after the resets, STATUS reads
       00000040 with no unknown bit

The clock report gives the same insertion and skew in capture mode; at tt
and ff clk_evt has 2.466 and 1.672 ns of insertion and 0.254 and 0.173 ns of
skew. The spare pins fail as signoff/pending says: the layout carries no
met1 obstruction over the spares (R33). ``make views`` wrote the views and
``make check-views`` passed on them (the LEF against the layout, every
Liberty view and every SDC against sign-off's report), every own check and
view check failed on its bad input as it must (``make check-cases``), and
the densest 50 um bin is 86.6% (orderer strip; channel band 86.0%, south
band 86.3%). ``make signoff`` exited 1, on the spare pin check alone.

The clk_evt tree
----------------

.. list-table::
   :header-rows: 1

   * - Part of the path
     - R26 (release 1.1 and 1.3)
     - R34
     - R36
   * - Controller
     - 0.775 ns
     - 0.779 ns
     - 0.823 ns
   * - Trunk
     - 2.553 ns
     - 2.773 ns
     - 2.509 ns
   * - Balancing delay
     - 0.344 ns
     - 0.337 ns
     - 0.341 ns
   * - Local tree
     - 0.734 ns
     - 0.790 ns
     - 0.682 ns
   * - Insertion
     - 4.406 ns
     - 4.679 ns
     - 4.355 ns

The latest register is again in the orderer strip under the tap
``ceswnwn``, which waits behind one clkbuf_4 of balancing (0.34 ns) and whose
local tree starts with a buf_1 (0.35 ns) that the tree builder chose. The
trunk's three lowest levels there stand within 110 um of each other, where
the orderer strip squeezes the H-tree's nodes into one column, and still
take 0.41 ns. The picture runs/r36_clk_evt_tree.png shows the trunk, its
taps and the 20 worst setup paths at ss over the layout.

The growth from the synthesized netlist (``make density``) is 376,841 um2
(31.3%): setup repair's buffers 190,523 um2, the clock trees 33,737 um2,
the spares 25,652 um2 and the slew, load and wire length repair 35,105 um2
among it.

R38 Release build of 1.5
========================

R38 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit
6ca536b with an empty build folder and an empty HOME, at 8 threads, in
59.3 minutes: release 1.4's sources with the four RTL mends of R37, the
reset trees' hub chains and the ECO's slew limit of 0.435 ns. From the
placement on it equals run R37f.

Sign-off
--------

::

  PASS  electrical   28 of 28 items passed, 651 s
  PASS  slack        66 of 66 items passed, 702 s
  PASS  clocks       33 of 33 items passed, 1005 s
  PASS  lvs          10 of 10 items passed, 1426 s
  PASS  drc          3 of 3 items passed, 2320 s
  PASS  faults       13 of 13 items passed, 119 s
  N/A   record       27 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS balaton_evr: 30 passed; not applicable: frozen, rebuilt, levels, record

Every check passed: lock, design, size, bench (18 runs), structure, grid,
macros, antenna, placement, equiv, coverage, crossings, parasitics, gatesim
(24 runs), electrical, power, corners, slack, rtl, ir, exceptions, clocks,
sdc, constrained, mutants, routing, lvs, drc, goals and faults (the seven
of release 1.4 and the six of the mends). The main figures, at sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - R36 (release 1.4)
     - R38
   * - Setup at ss, every mode
     - +0.257 ns
     - +0.119 ns
   * - Hold, every mode and corner (ff)
     - +0.097 ns
     - +0.100 ns
   * - Power at tt on the workload
     - 339.2 mW
     - 340.1 mW
   * - Of it clock network
     - 66.4 mW
     - 67.3 mW
   * - Register clock slew at tt, worst pin
     - 129.2 ps
     - 143.0 ps (at most 150)
   * - Port registers of clk_evt off their mean, ss
     - 0.169 ns over 504 registers
     - 0.090 ns over 504 registers
   * - Standard-cell area
     - 1,581,061 um2, of which spares 25,652 um2
     - 1,615,564 um2, of which spares 25,836 um2
   * - Routed wire
     - 7.949 m
     - 8.132 m
   * - IR drop
     - 0.06%
     - 0.06%

Power and drop rest on the SRAM's typical-only view and are estimates.

Release run
-----------

``signoff run signoff/balaton_evr.toml --release`` on R38's build, in its
clone with the runs/signoff.csv that R38 wrote, in 38.0 minutes, alone on
the machine:

::

  PASS  mutants      2 of 2 items passed, 748 s
  PASS  record       29 of 29 items passed, 0 s
  SIGNOFF PASS balaton_evr: 31 passed; not applicable: frozen, rebuilt, levels

Nothing was open. As in every release run, the release bars leave out the
test-mode bench run, so two mutants survive there (the ring clock mux's
test_mode input and the clk_rx controller's scan_en synchronizer), each
caught by that run in R38's own mutant check.

CI (``bash .ci/run``) passed in 25.2 minutes (1,512 s) with an empty HOME on
a clean clone of a1e813d, whose changes after release 1.5's commit 8c5732e
are signoff/pending and README text, alone on the machine: the test command
with both reset testbenches, the layout flow with its early sign-off and
floorplan check, routing with no router violation, slack 66 of 66 and the
final netlist proved equal to the RTL.

Own checks
----------

::

  PASS clock_report slow func clk_evt: skew 0.583 ns (limit 0.6) over 25708 pins
  MISS clock_report slow func clk_evt: insertion delay 4.585 ns (limit 4.5)
  PASS clock_report slow func clk_rx: skew 0.011 ns (limit 0.6) over 428 pins
  PASS clock_report slow func clk_rx: insertion delay 1.451 ns (limit 4.0)
  PASS hold_buffers: 221 buffers, 1064 um2, 0.07% of 1615564 um2 of cells (limit 2.0%)
  FAIL spare reach orderer: 11470 registers, 2 farther than 100.0 um, worst 108.4 um
  FAIL spare reach south: 1587 registers, 5 farther than 100.0 um, worst 113.8 um
  FAIL spare pins: 7870 pins of 2371 spare cells in 343 groups, 293 covered by met1 of another net
  PASS spare connections: 5734 tie and clock pins reached by their net's wire, 0 not
  MISS utilization routed: 73.6% of the area open to the placer (limit 73%)
  PASS scan_flush: 16 chains shift 25777 flops in shift mode
  PASS atspeed: clk_rx and clk_evt each took two pulses 9.09 ns apart, and the
       routed netlist at the slow corner unloaded as the zero-delay run
  PASS xcheck: control outputs known for 4000 ns after the resets, STATUS reads
       00000040 with no unknown bit

The clock report gives the same figures in capture mode; at tt and ff
clk_evt has 2.589 and 1.748 ns of insertion and 0.316 and 0.206 ns of skew.
``make views`` wrote the views and ``make check-views`` passed on them,
every own check and view check failed on its bad input as it must (``make
check-cases``), and the densest 50 um bin is 97.3% (south band, orderer
cells). ``make signoff`` exited 1, on the insertion delay, spare reach,
spare pins and routed utilization.

The insertion delay
-------------------

The latest pins are slice 2's SRAM clocks (``scripts/clock_path_split.tcl``
at ss, func):

::

  trunk      clk_evt_trunk_drive_cwswnes                  clkinv_16   (  56.6,  984.6) in 3.116 out 3.231
  balance    clock_delay_4                                clkbuf_4    (  39.1,  829.6) in 3.243 out 3.477
  balance    clock_delay_48                               clkbuf_4    (  41.9,  829.6) in 3.477 out 3.701
  balance    clock_delay_73                               clkbuf_4    (  44.2,  826.9) in 3.701 out 4.035
  trunk      clk_evt_trunk_tap_cwswnes                    clkinv_16   (  44.6,  829.6) in 4.035 out 4.212
  local      clkbuf_0_clk_evt_trunk_tap_cwswnes_net       clkinv_16   ( 199.2,  981.9) in 4.222 out 4.373
  local      clkbuf_leaf_0_clk_evt_trunk_tap_cwswnes_net  clkinv_16   ( 199.2,  984.6) in 4.375 out 4.561
  Split controller 0.835 ns, trunk 2.574 ns, balance 0.803 ns, local 0.373 ns, insertion 4.585 ns

The tree stage balanced this tap with three clkbuf_4 against the estimated
mean of the taps (4.122 ns). The tap serves the SRAM's clock pins with two
inverters, and once routed and extracted it comes out latest, 0.23 ns past
release 1.4's figure. The mend is a balance on the routed layout: a
scripted ECO that takes balancing cells out of taps that come out late.
It was not made in this release. The picture runs/r38_clk_evt_tree.png
shows the trunk, its taps and the 20 worst setup paths at ss.

The growth from the synthesized netlist (``make density``) is 413,019 um2
(34.3%): setup repair's buffers 213,186 um2 (190,523 um2 in R36), the
clock trees 34,551 um2, the spares 25,836 um2, and the slew, load and wire
length repair 39,338 um2 among it.

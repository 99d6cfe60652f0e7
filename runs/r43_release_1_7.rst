R43 Release build of 1.7
========================

R43 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit
2a2c770 with an empty build folder and an empty HOME, at 8 threads, in
about 55 minutes: release 1.6's sources, with the clk_evt taps of more than
1,200 sinks split, the rebalance also taking delay cells from taps whose
registers launch setup misses, and a second setup round in the ECO. Its
layout is R42g's: the tree stage, the rebalance and the final timing gave
the same figures.

Sign-off
--------

::

  PASS  antenna      1 of 1 items passed, 145 s
  PASS  electrical   28 of 28 items passed, 417 s
  PASS  slack        66 of 66 items passed, 435 s
  PASS  clocks       33 of 33 items passed, 770 s
  PASS  lvs          10 of 10 items passed, 1208 s
  PASS  drc          3 of 3 items passed, 1927 s
  PASS  faults       14 of 14 items passed, 96 s
  N/A   record       27 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS balaton_evr: 30 passed; not applicable: frozen, rebuilt, levels, record

Every check passed: lock, design, size, bench (18 runs), structure,
antenna, placement, equiv, coverage, grid, parasitics, electrical, corners,
macros, slack, crossings, gatesim (24 runs), power, rtl, ir, mutants,
clocks, exceptions, sdc, constrained, routing, lvs, drc, goals and faults.
The main figures, at sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - R41 (release 1.6)
     - R43
   * - Setup at ss, every mode
     - +0.123 ns
     - +0.037 ns (gen_slice[5].u_slice.last_offset[1])
   * - Hold, every mode and corner (ff)
     - +0.115 ns
     - +0.105 ns (capture mode, u_ring.stage_data_less[3])
   * - Power at tt on the workload
     - 338.5 mW
     - 338.4 mW
   * - Of it clock network
     - 65.8 mW
     - 65.7 mW
   * - Register clock slew at tt, worst pin
     - 123.6 ps
     - 122.0 ps (at most 150)
   * - Port registers of clk_evt off their mean, ss
     - 0.118 ns over 504 registers
     - 0.259 ns over 504 registers (gen_chan[23].u_channel.trig_code[1])
   * - Standard-cell area
     - 1,568,136 um2, of which spares 25,416 um2
     - 1,571,081 um2, of which spares 25,416 um2
   * - Routed wire, signal nets
     - 7.534 m
     - 7.532 m (sign-off: 7.528 m)
   * - IR drop
     - 0.06%
     - 0.06%

Power and drop rest on the SRAM's typical-only view and are estimates.

Own checks
----------

::

  PASS clock_report slow func clk_evt: skew 0.427 ns (limit 0.6) over 25682 pins
  PASS clock_report slow func clk_evt: insertion delay 4.234 ns (limit 4.5)
  PASS clock_report slow func clk_evt: insertion delay 4.234 ns held to 4.355 ns, the figure listed for the missed 4.0 ns target
  PASS clock_report slow capture clk_evt: insertion delay 4.234 ns held to 4.355 ns, the figure listed for the missed 4.0 ns target
  PASS clock_report slow func clk_rx: skew 0.016 ns (limit 0.6) over 428 pins
  PASS clock_report slow func clk_rx: insertion delay 1.415 ns (limit 4.0)
  PASS hold_buffers: 613 buffers, 2445 um2, 0.16% of 1571081 um2 of cells (limit 2.0%)
  PASS spare reach orderer: 11470 registers, 0 farther than 100.0 um, worst 93.9 um
  PASS spare reach south: 1587 registers, 0 farther than 100.0 um, worst 81.1 um
  FAIL spare pins: 7886 pins of 2403 spare cells in 331 groups, 285 covered by met1 of another net
  PASS spare connections: 5705 tie and clock pins reached by their net's wire, 0 not
  PASS routed wire: 7.532 m on 118954 nets (limit under 7.95 m)
  PASS densest bin: 87.3% at x 105.8 um, y 103.4 um in the decoder (limit 90%)
  PASS utilization routed: 71.6% of the area open to the placer (limit 73%)
  PASS scan_flush: 16 chains shift 25777 flops in shift mode
  PASS atspeed: clk_rx and clk_evt each took two pulses 9.09 ns apart, and the
       routed netlist at the slow corner unloaded as the zero-delay run
  PASS xcheck: control outputs known for 4000 ns after the resets, STATUS reads
       00000040 with no unknown bit

At tt and ff clk_evt has 2.410 and 1.639 ns of insertion and 0.252 and
0.173 ns of skew. ``make views`` wrote the views and ``make check-views``
passed on them (72 checks), and every own check and view check failed on
its bad input as it must (``make check-cases``). ``make signoff`` exited 1,
on the spare pins alone.

On release 1.6's layout, rebuilt in R42a, the same clock report gives
``MISS ... insertion delay 4.444 ns held to 4.355 ns`` in func and capture
mode (runs/r42_tap_split.rst).

The latest clk_evt register, at ss (``scripts/clock_path_split.tcl``)::

  balance    clock_delay_41                                 clkbuf_4  ( 2347.8,  296.5) in 3.069 out 3.421
  trunk      clk_evt_trunk_tap_ceswswn_1                    clkinv_16 ( 2349.2,  299.2) in 3.422 out 3.773
  local      clkbuf_1_2__f_clk_evt_trunk_tap_ceswswn_1_net  inv_16    ( 2224.1,  277.4) in 3.785 out 4.035
  local      clkbuf_leaf_9_clk_evt_trunk_tap_ceswswn_1_net  clkinv_16 ( 2224.1,  269.3) in 4.038 out 4.225
  Split controller 0.796 ns, trunk 2.622 ns, balance 0.355 ns, local 0.461 ns, insertion 4.234 ns

The tap ceswswn_1 is one of the two taps of the south band's ceswswn, split
from 2,025 sinks. The picture runs/r43_clk_evt_tree.png shows the trunk, its
61 taps and the 20 worst setup paths at ss, and runs/r43_layout.png the
routed layout.

The growth from the synthesized netlist (``make density``) is 365,195 um2
(30.3%): setup repair's buffers 182,171 um2, the clock trees 34,956 um2, the
spares 25,416 um2 and the slew, load and wire length repair 31,883 um2
among it. The at-speed pattern launches clk_rx 10.84 and clk_evt 12.17 fast
cycles after scan_en falls, and u_regfile.permit_down is flop 1,547 of
chain 2, as in release 1.6.

CI
--

CI (``bash .ci/run``) passed in 29.4 minutes (about 1,760 s) with an empty
HOME on a clean clone of 5baf28d, alone on the machine: the test command
with the reset and mode change testbenches, the layout flow with its early
sign-off and floorplan check, no router violation in any stage that routed
(the second setup round among them), slack 66 of 66 and the final netlist
proved equal to the RTL.

Release run
-----------

``signoff run signoff/balaton_evr.toml --release`` on R43's build, in its
clone with the runs/signoff.csv that R43 wrote, in 32.9 minutes, alone on
the machine::

  PASS  mutants      2 of 2 items passed, 646 s
  PASS  record       29 of 29 items passed, 0 s
  SIGNOFF PASS balaton_evr: 31 passed; not applicable: frozen, rebuilt, levels

Nothing was open. The release bars leave out the extra benches, so the same
four mutants survive there as in release 1.6: the clk_evt controller's
window with its scan_en condition inverted, the ring clock mux's test_mode
input and the clk_rx controller's scan_en synchronizer, which the modes run
of the top-level bench catches in R43's own mutant check, and
u_clkctl_rx.test_mode_sync stuck at 0 in the fast enable, which survives
R43's own check as well (runs/r41_release_1_6.rst gives why the mode change
testbench cannot catch it there).

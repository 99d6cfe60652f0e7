R40 and R41 Release builds of 1.6
==================================

R41 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit
cedb751 with an empty build folder and an empty HOME, at 8 threads, in
52.7 minutes: release 1.5's sources with test_mode synchronized at the
fast clock gates, and the flow of run R39f with sign-off's antenna check at
the SRAM pins. Its layout is R39f's with one buffer more.

R40, the same build of commit 8fbe27b, failed sign-off on one check::

  FAIL  antenna      0 of 1 items passed, 178 s
        fail nets: 1 nets break an antenna rule: net9149 on met4 at gen_slice[6].u_slice.u_sram.u_macro/addr1[1] (ratio 948.53, at most 400.00)
  SIGNOFF FAIL balaton_evr (not signed off): 29 passed; failed: antenna

The router's own check passed the net. It counts the net's driver and its
four gates on the SRAM pin's node, a ratio of 70 against 3,436, where
sign-off's check, the open tool's, counts the pin's 0.06 um2 alone. The same
DEF and LEFs give both answers. The net carries 35 um of met4 on its way
past the SRAM's north edge. From cedb751 the flow runs sign-off's check on a
DEF of the routed layout and of the last ECO round, and gives each SRAM pin
that it lists a buf_4 of its own just off the SRAM edge
(``flow/macro_antennas.tcl``). In R41 it added one, antenna_sram on
addr1[1], and found nothing after the ECO rounds. Every other check of R40
passed, drc, lvs and faults (14 of 14) among them.

Sign-off
--------

::

  PASS  antenna      1 of 1 items passed, 148 s
  PASS  electrical   28 of 28 items passed, 543 s
  PASS  slack        66 of 66 items passed, 577 s
  PASS  clocks       33 of 33 items passed, 883 s
  PASS  lvs          10 of 10 items passed, 1178 s
  PASS  drc          3 of 3 items passed, 1898 s
  PASS  faults       14 of 14 items passed, 96 s
  N/A   record       27 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS balaton_evr: 30 passed; not applicable: frozen, rebuilt, levels, record

Every check passed: lock, design, size, bench (18 runs), structure, grid,
antenna, macros, equiv, coverage, crossings, placement, gatesim (24 runs),
parasitics, electrical, power, corners, slack, rtl, ir, mutants, clocks,
exceptions, sdc, constrained, routing, lvs, drc, goals and faults (the
thirteen of release 1.5 and the synchronizer undone). The main figures, at sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - R38 (release 1.5)
     - R41
   * - Setup at ss, every mode
     - +0.119 ns
     - +0.123 ns
   * - Hold, every mode and corner (ff)
     - +0.100 ns
     - +0.115 ns
   * - Power at tt on the workload
     - 340.1 mW
     - 338.5 mW
   * - Of it clock network
     - 67.3 mW
     - 65.8 mW
   * - Register clock slew at tt, worst pin
     - 143.0 ps
     - 123.6 ps (at most 150)
   * - Port registers of clk_evt off their mean, ss
     - 0.090 ns over 504 registers
     - 0.118 ns over 504 registers
   * - Standard-cell area
     - 1,615,564 um2, of which spares 25,836 um2
     - 1,568,136 um2, of which spares 25,416 um2
   * - Routed wire, signal nets
     - 8.135 m
     - 7.534 m
   * - IR drop
     - 0.06%
     - 0.06%

Power and drop rest on the SRAM's typical-only view and are estimates.

Own checks
----------

::

  PASS clock_report slow func clk_evt: skew 0.455 ns (limit 0.6) over 25682 pins
  PASS clock_report slow func clk_evt: insertion delay 4.444 ns (limit 4.5)
  PASS clock_report slow func clk_rx: skew 0.015 ns (limit 0.6) over 428 pins
  PASS clock_report slow func clk_rx: insertion delay 1.420 ns (limit 4.0)
  PASS hold_buffers: 451 buffers, 1874 um2, 0.12% of 1568136 um2 of cells (limit 2.0%)
  PASS spare reach orderer: 11470 registers, 0 farther than 100.0 um, worst 92.5 um
  PASS spare reach south: 1587 registers, 0 farther than 100.0 um, worst 82.7 um
  FAIL spare pins: 7886 pins of 2403 spare cells in 331 groups, 308 covered by met1 of another net
  PASS spare connections: 5705 tie and clock pins reached by their net's wire, 0 not
  PASS utilization routed: 71.5% of the area open to the placer (limit 73%)
  PASS routed wire: 7.534 m on 119548 nets (limit under 7.95 m)
  PASS densest bin: 88.1% at x 2312.0 um, y 54.4 um in the south band (limit 90%)
  PASS scan_flush: 16 chains shift 25777 flops in shift mode
  PASS atspeed: clk_rx and clk_evt each took two pulses 9.09 ns apart, and the
       routed netlist at the slow corner unloaded as the zero-delay run
  PASS xcheck: control outputs known for 4000 ns after the resets, STATUS reads
       00000040 with no unknown bit

The clock report gives the same figures in capture mode; at tt and ff
clk_evt has 2.530 and 1.706 ns of insertion and 0.270 and 0.176 ns
of skew. ``make views`` wrote the views and ``make check-views`` passed on
them, and every own check and view check failed on its bad input as it must
(``make check-cases``), the new routed wire and densest bin checks on
tests/cases/tight_limits.mk among them. ``make signoff`` exited 1, on the
spare pins alone.

The latest clk_evt register, at ss (``scripts/clock_path_split.tcl``)::

  balance    clock_delay_38                               clkbuf_4   ( 1807.8,  1800.6) in 3.197 out 3.534
  trunk      clk_evt_trunk_tap_cenwnes                    clkinv_16  ( 1810.6,  1800.6) in 3.535 out 3.825
  local      clkbuf_1_3__f_clk_evt_trunk_tap_cenwnes_net  clkbuf_4   ( 2155.6,  1944.8) in 3.847 out 4.233
  local      clkbuf_leaf_4_clk_evt_trunk_tap_cenwnes_net  buf_12     ( 2126.1,  1947.5) in 4.234 out 4.443
  Split controller 0.771 ns, trunk 2.714 ns, balance 0.339 ns, local 0.620 ns, insertion 4.444 ns

The picture runs/r41_clk_evt_tree.png shows the trunk, its taps and the 20
worst setup paths at ss, and runs/r41_layout.png the routed layout.

Release run
-----------

``signoff run signoff/balaton_evr.toml --release`` on R41's build, in its
clone with the runs/signoff.csv that R41 wrote, in 35.6 minutes, alone on
the machine::

  PASS  mutants      2 of 2 items passed, 680 s
  PASS  record       29 of 29 items passed, 0 s
  SIGNOFF PASS balaton_evr: 31 passed; not applicable: frozen, rebuilt, levels

Nothing was open. The release bars leave out the extra benches, so four
mutants survive there. Three are the test-mode cases that the modes run of
the top-level bench catches in R41's own mutant check: the clk_evt
controller's window with its scan_en condition inverted, the ring clock
mux's test_mode input and the clk_rx controller's scan_en synchronizer. The
fourth survives R41's own check as well: u_clkctl_rx.test_mode_sync stuck
at 0 in the fast enable, which leaves the clk_rx gate open in test mode.
No bench of the top sees clk_rx pulses in test mode, since the decoder
takes no words there. tests/mode_change_tb.sv fails on it (540 of 1,080
changes wrong, with the fast enable of both controllers held at 1 by hand),
but the mutant check cannot run that testbench: built by the mutant builds'
simulator it fails on the good RTL as well (1,080 of 1,080 changes wrong),
which was not run down. It stays a listed survivor.

CI (``bash .ci/run``) passed in 28.2 minutes (1,693 s) with an empty HOME
on a clean clone of f158ca5, alone on the machine: the test command with the
reset and mode change testbenches, the layout flow with its early sign-off
and floorplan check, no router violation in any stage that routed, slack 66
of 66 and the final netlist proved equal to the RTL. A first CI run on
058ddfa failed in ci-route, whose check wanted a routed line in the log of
the antenna step after the ECO rounds, which had nothing to route; f158ca5
mends the check.

The mode change test
--------------------

tests/mode_change_tb.sv steps test_mode up and down at 45 offsets from
-0.50 to +0.40 ns around the rising edges of each fast clock, with scan_en
high and low and every test_domain, 1,080 changes a seed, four seeds. Its
clock gate model passes an unknown high phase when GATE moves inside the
latch's window at ss (0.419 ns before the edge to 0.227 ns after):

.. list-table::
   :header-rows: 1

   * - Controller
     - Changes with a wrong pulse, each seed
   * - Release 1.5 (8c5732e)
     - 744 of 1,080, at offsets -0.40 to +0.22 ns
   * - With the fault patch tests/faults/test_mode_unsynchronized.patch
     - 744 of 1,080
   * - Release 1.6 (d20fac9 on)
     - none

What the test leaves out: the synchronizer's own metastability and any real
clock-to-output time (a zero-delay change at an edge counts as after it,
which sign-off's clock-gating check times), a fast clock stopped across a
change (design review R8-1), the clk_ring gate, and the netlists.

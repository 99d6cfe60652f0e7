R39 Routed tap balance, placement from legal positions, denser bins spread
=========================================================================

Release 1.5 (run R38) missed the requirements' 4.5 ns of clk_evt insertion
and four of the plan's layout figures that release 1.4 had met. The runs
R39a to R39f took the RTL with test_mode synchronized at the fast clock
gates (commit d20fac9) through the whole flow at 8 threads, each from the
stage that its change touched, in build folders of their own. Each one's
figures come from our own checks on its final layout, and from sign-off's
electrical, slack and clocks checks where the table says so.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Insertion, skew at ss
     - Setup at ss
     - Wire
     - Utilization
     - Densest bin
     - Spare reach, orderer / south
   * - R38
     - release 1.5
     - 4.585, 0.583 ns
     - +0.119 ns (sign-off)
     - 8.135 m
     - 73.6%
     - 97.3%
     - 108.4 / 113.8 um
   * - R39a
     - rebalance stage on the routed layout
     - 4.359, 0.425 ns
     - -0.457 ns (flow)
     - 7.951 m
     - 72.5%
     - 91.9%
     - 90.9 / 85.8 um
   * - R39b
     - read registers moved before the chains and trees, registers over an
       SRAM taken at its edge
     - 4.358, 0.419 ns
     - +0.237 ns (sign-off); electrical failed
     - 7.632 m
     - 72.4%
     - 95.3%
     - 91.2 / 86.7 um
   * - R39c
     - densest bins spread after placement and the trees, three rounds
     - 4.290, 0.449 ns
     - -0.057 ns (sign-off); electrical failed
     - 7.694 m
     - 72.7%
     - 90.6%
     - 92.5 / 90.3 um
   * - R39d
     - spreading repeated until no bin is over, and before detailed
       routing too; scan_in buffers buf_4 and held
     - 4.440, 0.454 ns
     - +0.160 ns (flow)
     - 7.528 m
     - 71.5%
     - 88.1%
     - 92.5 / 82.7 um
   * - R39e
     - rebalance within a skew budget of 0.5 ns
     - 4.396, 0.438 ns
     - +0.026 ns (flow)
     - 7.527 m
     - 71.4%
     - 88.1%
     - 92.5 / 82.7 um
   * - R39f
     - rebalance also keeps 0.1 ns of setup into a tap; a last ECO round
       mends slew at ss
     - 4.440, 0.454 ns
     - +0.136 ns (sign-off)
     - 7.528 m
     - 71.5%
     - 88.1%
     - 92.5 / 82.7 um

Wire is the router's total after the last ECO round, but for R38, which the
new wire check measured on release 1.5's database (the router gave 8.132 m).

Taps balanced on the routed layout
----------------------------------

The tree stage pads early taps with delay cells against placement
estimates, and routing makes those cells slower, so a padded tap can come
out latest. The new stage between routing and the ECO rounds
(``flow/clock_rebalance.tcl``) extracts the routed layout with sign-off's
slow rules and takes delay cells out of every tap whose latest register is
later than the latest tap without delay cells. In R39a it took out seven::

  Rebalance before: latest register 4.484 ns, earliest 4.002 ns, taps without delay cells up to 4.410 ns
  Rebalance: clk_evt_trunk_tap_cwswnen latest 4.263 ns, 1 of 4 delay cells out, about 4.276 ns expected
  ...
  Rebalance after: latest register 4.416 ns, earliest 4.002 ns, taps without delay cells up to 4.410 ns

A first rule, which took a cell out only where that brought the tap nearer
the latest plain tap, left release 1.5's slice 2 tap alone (4.597 ns on the
stage's own extraction of R38, one cell of 0.224 ns against 0.095 ns over
the plain taps), and was dropped.

In R39d the latest tap, clk_evt_trunk_tap_cenwnes (15 registers of slice 6
and slice 5's queue), kept its one delay cell because its earliest register
would have come before the domain's earliest. R39e let it go within a skew
budget of 0.5 ns: insertion fell to 4.396 ns, but the capture clock of slice
5's queue registers came 0.3 ns earlier, the ECO's setup round took the
worst path from -0.255 ns only to +0.080 ns, and the final layout kept
+0.026 ns (gen_slice[5].u_slice.window_count[18] to queue_entry[0][20]).
So a tap now keeps its cells where setup into its registers would fall below
0.1 ns, and R39f stays at 4.440 ns, 0.06 ns under the limit, with its latest
path::

  balance    clock_delay_38                               clkbuf_4   ( 1807.8,  1800.6) in 3.193 out 3.529
  trunk      clk_evt_trunk_tap_cenwnes                    clkinv_16  ( 1810.6,  1800.6) in 3.531 out 3.820
  local      clkbuf_1_3__f_clk_evt_trunk_tap_cenwnes_net  clkbuf_4   ( 2155.6,  1944.8) in 3.842 out 4.227
  local      clkbuf_leaf_4_clk_evt_trunk_tap_cenwnes_net  buf_12     ( 2126.1,  1947.5) in 4.228 out 4.438
  Split controller 0.771 ns, trunk 2.710 ns, balance 0.339 ns, local 0.619 ns

Release 1.4's 4.355 ns is not reached. The latest tap without delay cells
comes at 4.385 ns in R39f, behind a local tree of 0.6 to 0.75 ns below taps
of 1,900 to 2,500 registers.

Registers that move after global placement
------------------------------------------

R39a missed the test-mode reset path from evt_rst_n by 0.457 ns (bound
9.09 ns, recovery at gen_slice[5].u_slice.queue_entry[0][31]). The path ran
through 40 buffers because the register's reset leaf buffer stood 480 um
away: global placement had left the register over slice 6's SRAM, where the
reset tree took it, and detailed placement moved it to (2191, 1493) um
under that SRAM. A comparison of the two placements found 337 registers
moved over 100 um, the 297 port 0 read registers among them, which the
resize hook placed beside their SRAM pins only after the scan chains,
trees and spare groups were built (up to 2,878 um). From R39b the read
registers move first, and a register over an SRAM counts at the nearest
point beside it for the chains, the tree tiles and the spare reach, as do
the spare groups' seeds. Setup came back to +0.242 ns in the flow's timing
and the wire fell by 0.32 m.

The first ECO round of R39a also stopped on its placement check, on a diode
and an antenna buffer that the route stage had put beside spare cells
(ANTENNA_143 beside spare_band_104_tie, antbuf97755 beside
spare_orderer_147_sdfrtp_1). The round's neighbour repair now legalizes
cells beside spare cells as it did beside tie cells.

Densest bins
------------

Global placement ends with a tenth of the area over its target density,
and repair grows crowded bins further: R39b's densest bin, in the channel
band at (808, 1964) um, left placement at 90.9% and the final layout at 95.3%. From
R39c the cells of any bin over a limit get a site of padding each side for
one detailed placement. Done three times, the padding pushed the surplus
into a neighbour bin that then went over (87.4%, 90.2%, 85.4%), so from
R39d it repeats until no bin is over: 85% after detailed placement, 87%
after the trees and 88% before detailed routing. R39d's routed densest bin
is 88.1% (south band), and its utilization fell to 71.5%, since less setup
repair was needed.

Slew after the hold rounds
--------------------------

Sign-off's electrical check failed on R39b and R39c at the slow corner::

  fail slew/func/ss_100C_1v60: 4 pins over; worst hold110935/A 0.8997 ns (at most 0.5), scan_in_buffer_0/X 0.8995 ns (at most 0.5)
  fail slew/func/ss_100C_1v60: 8 pins over; worst rebuffer62896/A 1.009 ns (at most 0.5), scan_en_0_99/X 1.009 ns (at most 0.5)

The hold rounds work at the fast corner: one downsized the scan_in[0] port
buffer to buf_1 and hung a hold buffer 335 um away on it. The scan_in
buffers are now buf_4 and dont_touch, and a last ECO round at the slow
corner mends slew and load alone. R39f passed sign-off's electrical (28 of
28), slack (66 of 66, setup +0.136 ns, hold +0.115 ns) and clocks (33 of
33) checks, and every own check but the spare pins (307 of 7,886 covered).

Not run on these trials: the rest of sign-off, views and the check cases.
R39c's slack failure (slice 5's p1_rdata[1] to last_offset[15], -0.057 ns)
was not chased, since R39d's placement replaced it.

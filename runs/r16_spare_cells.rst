R16 to R18 Spare cells, the reset root and the final extraction
================================================================

R16 added the spare cells to the flow of R15: 2,319 cells (14,335 um2, 1% of
the standard-cell area after global placement) in 209 groups, placed after
global placement beside evenly spaced cells of each region and legalized
with the rest. Tie cells get one site of padding on each side in every stage
that legalizes, against the kit's npc.2 rule. Legalizing moved a spare cell
19 um at most. Placement timing improved (worst setup +1.201 ns with ideal
clocks, against +0.983 ns without the padding), and the trial route of the
placement had +0.181 ns.

Recovery at the slow corner
---------------------------

After the ECO rounds R16 missed recovery: -0.288 ns in the flow's own
extraction and -0.384 ns at sign-off, on the clk_evt reset into the register
file::

    u_rstsync_evt.stage2_q/Q          (2368, 11)      5.045
    reset_0_spine_0 .. spine_2        to (1681, 813)  7.048
    reset_0_centre                    (1690, 1311)    7.356
    reset_0_hub_11                    (404, 514)     10.390
    reset_0_2_3                       (1500, 22)     12.850
    u_regfile.slice_data[8][24]/RESET_B  (889, 25)   13.701   slack -0.288

The synchronizer stood beside its pin at the south edge, and the trunk ran
up a spine to the centre hub before turning back south-west, so a register
1.5 mm from the root was reached over about 6 mm of wire, the spine alone
taking 2.3 ns. R15 had the same structure and met recovery by chance. The
fix is at the root: once the reset tree is built after global placement,
the root's driver (the test bypass mux) and the two synchronizer flops
behind it move to the centre hub, and the spine disappears. The test-mode
path from the pin through the mux keeps its length. In R17 the same path
had +1.14 ns.

Setup and the extractor
-----------------------

With the recovery fixed, R17's setup round ended at +0.059 ns with its
margin of 0.05 ns, and at +0.120 ns with a margin of 0.10 ns. Sign-off then
found one path 1 ps short::

    fail setup/func/ss_100C_1v60: -0.001013 ns, gen_slice[5].u_slice.window_count[16]/Q
         to gen_slice[5].u_slice.queue_entry[0][8]/D

The router's extractor, which the setup round uses inside its repair,
priced that long path and the reset trunk about 0.1 ns lighter than
OpenROAD's, which sign-off runs. On the same final layout the router's own
extraction gave +0.119 ns with every net priced exactly and OpenROAD's
+0.031 ns, so the difference is the extractor and not its effort. R18 takes
two steps. The final stage extracts each corner from the DEF with OpenROAD
(the hand-off SPEF is then the one sign-off would write), and the setup
round aims at 0.25 ns to cover the gap in its own extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - R16
     - R17 (margin 0.10)
     - R18
   * - Setup after the ECO round, router's extraction
     - -0.288 ns
     - +0.120 ns
     - +0.252 ns
   * - Setup at the slow corner, final parasitics
     - -0.288 ns (router's)
     - +0.120 ns (router's)
     - +0.224 ns (OpenROAD's)
   * - Sign-off slack check
     - recovery -0.384 ns
     - setup -0.001 ns
     - passed, 66 of 66
   * - Sign-off setup and hold
     - not run whole
     - not run whole
     - +0.192 ns, +0.060 ns (capture, ff)
   * - clk_evt insertion and skew at ss
     - not measured
     - not measured
     - 4.406 ns, 0.485 ns
   * - Utilization after routing
     - 71.9%
     - not measured
     - 72.5%

Sign-off's worst hold on R18 was +0.060 ns in capture at the fast corner,
from ring_in_data[5] into the ring node, which runs on scan_clk there. The
capture round had seen +0.065 ns and, with its margin of 0.05 ns, repaired
nothing. That is under R15's +0.078 ns, so the capture round now aims at
0.10 ns (runs R19 and R20, see *R19 and R20 Release builds*).

R18's own checks all passed: clk_evt 4.406 ns of insertion and 0.485 ns of
skew at the slow corner (R15 4.451 and 0.560 ns), clk_rx 1.426 and
0.014 ns, hold buffers 0.09%, utilization 55.0% at the floorplan and 72.5%
after routing (limit 73%), the scan flush, the at-speed pattern in both fast
domains and the four-state reset check. Sign-off's antenna, electrical and
slack checks passed on R18.

Cell growth and density
-----------------------

``make density`` splits the growth from the synthesized netlist (flops at
their scan twin) to the final layout by kind, and maps the density in bins
of about 50 um. On R18:

.. list-table::
   :header-rows: 1

   * - Kind
     - R15, um2
     - R18, um2
     - R18, share of growth
   * - Setup repair, buffers added
     - 201,005
     - 200,894
     - 52.4%
   * - Setup repair, logic remapped
     - 53,128
     - 36,908
     - 9.6%
   * - Synthesized cells resized, less those removed
     - -6,525
     - 10,359
     - 2.7%
   * - Slew, load and wire length repair
     - 26,487
     - 32,645
     - 8.5%
   * - Clock trees
     - 41,116
     - 41,111
     - 10.7%
   * - Reset trees and the repair on their nets
     - 21,472
     - 20,020
     - 5.2%
   * - scan_en tree and the repair on its net
     - 22,604
     - 22,374
     - 5.8%
   * - Port buffers, tie cells, antenna diodes
     - 3,442
     - 3,373
     - 0.9%
   * - Hold buffers
     - 1,785
     - 1,481
     - 0.4%
   * - Spare cells
     - 0
     - 14,335
     - 3.7%
   * - Growth
     - 364,515 (+30.2%)
     - 383,499 (+31.8%)
     - 100%

Setup and slew repair is three quarters of the growth. It follows from
closing 110 MHz at ss with 0.27 ns of setup uncertainty and 5% OCV, and from
the 0.5 ns slew limit at the slow corner, and most of it lands at placement
(55.1% to about 68%). The clock trees are the price of the 0.6 ns skew and
4.5 ns insertion limits over 25,700 sinks, with the scripted clk_evt trunk
(159 clkinv_16) crossing the die from the corner beside the keep-out. The
reset and scan_en trees cost 5,600 um2 themselves, and repair adds 36,800
um2 on their nets: recovery in one cycle over 14,952 reset pins, and the
slew limit over 25,785 scan-enable pins, whose 86 leaf buffers each drive
about 300 pins. A finer first level of the scan_en tree would likely do this
for less area, and was not tried. Hold buffers stay at 0.09% of the cell area.
The figures on paths through the SRAMs rest on their typical-only view.

.. image:: ../doc/density.png
   :width: 520
   :alt: Placement density of R20 (the placement of R18) in 50 um bins

.. list-table::
   :header-rows: 1

   * - Region (R18)
     - Density
     - Densest bin
     - Bins over 80%
   * - Channel band
     - 72.9%
     - 89.4%
     - 49 of 406
   * - Orderer strip
     - 70.4%
     - 91.4%
     - 18 of 256
   * - South band
     - 53.2%
     - 84.8%
     - 15 of 219
   * - Decoder
     - 75.1%
     - 83.9%
     - 3 of 15
   * - Slice columns (wire channels)
     - 7.9%
     - 34.5%
     - 0 of 369

Density is the cell area in a bin over the bin less the SRAMs, their halos
and the keep-out. The wire channels count as free, so their bins show the
repair buffers that the flow put there. The densest bins are a column of
orderer bins near the east edge at the height of SRAM row 1, and
channel-band bins over slice columns 0 and 1.

Review item R3-1 expected the slice logic to fill the north band to 84 to
100%, for 12 slices. With 9 slices the band is at 72.9%, half a point above
the block's 72.5%, with no bin over 90%. By these figures the finding costs
the repair on the prefetch wires of SRAM rows 1 and 2 (8,760 um2 of buffers,
against 992 um2 for row 0 under the band, so about 7,800 um2 or 0.35 points
of utilization), and the band's share of the trial route's overflow (2,797
of 5,324 overflowed gcell edges on R16's placement). The detailed router
clears all of it, with no violation after routing or after any ECO round.

Not run
-------

R16 and R17 had no whole sign-off run. On R18 sign-off ran its antenna,
electrical, slack, clocks and routing checks, which passed, and nothing
else.

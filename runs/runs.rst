Runs
====

Setup figures are at ss_100C_1v60, in the functional mode unless the note
says otherwise. They come with ideal clocks up to R08, from sign-off's
extracted timing in R09, R10 and R15, and from the flow's own extraction
with sign-off's rules in R11 to R14. Area is the die. Overflow counts
overflowed gcell edges after the trial global route, or after detailed
routing from R09 on. DRC counts the router's violations and the deck's
markers.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Note
   * - R01
     - Synthesis
     - -0.05 ns (estimate)
     -
     -
     -
     -
     -
     - Slice count set to 9
   * - R02
     - Trial route, trunk
     - -3.79 ns
     - -290 ns at placement
     - not run
     - 151,246
     - not run
     - 7.28 mm2
     - First arrangement, 12 slices
   * - R03
     - Trial route
     - -3.81 ns
     - -908 ns
     - not run
     - 110,380
     - not run
     - 5.86 mm2
     - Second arrangement as planned
   * - R04
     - Trial route
     - -8.10 ns
     - -1919 ns
     - not run
     - 62,147
     - not run
     - 6.93 mm2
     - Routing channels from wire counts
   * - R05
     - Trial route
     - -15.86 ns
     - -1103 ns
     - not run
     - 17,539
     - not run
     - 6.93 mm2
     - Unit borders kept in synthesis
   * - R06
     - Trial route
     - -0.87 ns (+1.12 placed, +1.12 placed capture)
     - -0.87 ns (0 placed)
     - not run
     - 9,889
     - not run
     - 6.87 mm2
     - Timing repair after placement, reset trees
   * - R07
     - Trunk-only clock tree
     - -
     - -
     - not run
     - -
     - not run
     - 6.87 mm2
     - clk_evt insertion 5.69 ns at ss
   * - R08
     - Trial route
     - -0.18 ns (+1.05 placed, +1.05 placed capture)
     - -0.20 ns (0 placed)
     - not run
     - 8,257
     - not run
     - 6.80 mm2
     - Layout constraints, 320-cycle drain, 78,276 cells
   * - R09
     - GDS, full sign-off
     - -0.18 ns (ss, every mode)
     - -0.40 ns
     - -0.044 ns (capture, ff)
     - 0 after detailed route
     - 0 router, 88 deck (ct.1_b)
     - 6.80 mm2
     - 22 checks pass, 8 fail
   * - R10
     - GDS, partial sign-off
     - -1.09 ns (ss, every mode)
     - -4.38 ns
     - -0.039 ns (capture, ff)
     - 0 after detailed route
     - 0 router, deck not rerun
     - 6.80 mm2
     - crossings and clocks fixed, recovery -0.76 ns
   * - R11
     - GDS
     - -1.17 ns (ss, func)
     - -45.8 ns
     - met
     - 0 after detailed route
     - 0 router, deck not run
     - 6.80 mm2
     - Slice readback over two cycles, reset tree rebuilt by repair
   * - R12
     - GDS, first ECO
     - -1.09 ns (ss, layout constraints)
     - -40.5 ns
     - met
     - 0 after detailed route
     - 0 router, deck not run
     - 6.80 mm2
     - ECO by plain repair lost 0.49 ns to detours
   * - R13
     - GDS, ECO routing every net
     - -0.58 ns (ss, layout constraints)
     - -986 ns
     - met
     - 0 after detailed route
     - 0 router, deck not run
     - 6.80 mm2
     - Test straps through the reset bypass; clk_evt insertion 4.96 ns
   * - R14
     - GDS, routed-repair ECO
     - -0.78 ns (ss, layout constraints)
     - -369 ns
     - met
     - 0 after detailed route
     - 0 router, deck not run
     - 6.80 mm2
     - Reset tree built on 1,429 of 14,952 pins
   * - R15
     - GDS, full sign-off
     - +0.074 ns (ss, every mode)
     - 0
     - +0.078 ns (capture, ff)
     - 0 after detailed route
     - 0 router, 0 deck
     - 6.80 mm2
     - Reset trunk, routed-repair ECO; SIGNOFF PASS on the second whole run

   * - R16
     - GDS, own extraction
     - -0.288 ns (ss, layout constraints, recovery)
     - -1.38 ns
     - +0.061 ns (capture, ff)
     - 0 after detailed route
     - 0 router, deck not run
     - 6.80 mm2
     - Spare cells; the reset spine from the south edge misses recovery
   * - R17
     - GDS, partial sign-off
     - -0.001 ns (ss, every mode, sign-off)
     - -0.001 ns
     - met
     - 0 after detailed route
     - 0 router, deck not run
     - 6.80 mm2
     - Reset root at the centre hub; the router's extractor 0.1 ns light
   * - R18
     - GDS, partial sign-off
     - +0.192 ns (ss, every mode, sign-off)
     - 0
     - +0.060 ns (capture, ff)
     - 0 after detailed route
     - 0 router, deck not run
     - 6.80 mm2
     - OpenROAD extraction of the final layout, setup round at 0.25 ns
   * - R19
     - GDS, full sign-off
     - +0.192 ns (ss, every mode)
     - 0
     - +0.099 ns (func and capture, ff)
     - 0 after detailed route
     - 0 router, 0 deck; slew failed
     - 6.80 mm2
     - Clean checkout; hold rounds at 0.10 ns broke the scan_in[0] slew
   * - R20
     - GDS, full sign-off, release
     - +0.192 ns (ss, every mode)
     - 0
     - +0.099 ns (func and capture, ff)
     - 0 after detailed route
     - 0 router, 0 deck
     - 6.80 mm2
     - Clean checkout, ECO margins per round; release 1.0 (422aeee)

   * - R21
     - Trial route
     - +0.798 ns placed, -0.508 ns routed (R21e)
     - 0
     - not run
     - 5,065 (R21e); 5,291 to 627,403 in the other trials
     - not run
     - 6.80 mm2
     - Slice regions, trials a to p at placement and trial route
   * - R22
     - GDS, partial sign-off
     - +0.406 ns (flow), slack check passed
     - 0
     - +0.128 ns (flow)
     - 0 after detailed route
     - 0 router, deck not run
     - 6.80 mm2
     - Slice regions: 81 slew pins over, clk_evt 5.167 ns of insertion
   * - R23, R24
     - GDS
     - -0.465 ns (flow, R24)
     - -2.85 ns
     - +0.122 ns (flow)
     - 0 after detailed route
     - 0 router, deck not run
     - 6.80 mm2
     - SRAM clock pins to the tap nearest the pin: 4.892 ns of insertion
   * - R25
     - Clock tree
     - not run
     - not run
     - not run
     - not run
     - not run
     - 6.80 mm2
     - Taps capped at twice the mean sink count: trunk balance 5.276 ns
   * - R26
     - GDS, full sign-off, release
     - +0.192 ns (ss, every mode)
     - 0
     - +0.099 ns (func and capture, ff)
     - 0 after detailed route
     - 0 router, 0 deck
     - 6.80 mm2
     - Clean checkout, floorplan of release 1.0; release 1.1
   * - R27
     - RTL of release 1.1, workload
     -
     -
     -
     -
     -
     -
     - Load rate of every register bank; not a layout
   * - R28a to R28q
     - Clock tree (gated RTL)
     -
     -
     -
     -
     -
     - 6.80 mm2
     - Trial trees with gated banks, latest clk_evt pin 4.35 to 6.6 ns at
       the placement estimate
   * - R29a
     - GDS, full sign-off
     - met (ss)
     - 0
     - -0.006 ns (ff, scan)
     - 0 after detailed route
     - 0 router, 0 deck
     - 6.80 mm2
     - Gated orderer, clk_evt insertion 4.706 ns; parasitics, clocks,
       electrical, rtl failed; not adopted
   * - R29b
     - Final layout, partial sign-off
     - -0.780 ns (ss)
     - -0.96 ns
     - +0.106 ns (ff)
     - 0 after detailed route
     - 0 router
     - 6.80 mm2
     - Power 282.8 mW; clk_evt insertion 4.837 ns, clock slew failed; not
       adopted

   * - R30a
     - ECO on R26, spare flop, routed
     - -2.858 ns (ss)
     - -2.86 ns
     - +0.102 ns (ff, flow)
     - 0 after detailed route
     - 0 router
     - 6.80 mm2
     - Release 1.3 trial with the south band's spare flop, 2.35 mm away:
       5.32 ns of slew; not adopted
   * - R30b
     - ECO on R26, sign-off
     - +0.193 ns (ss, sign-off)
     - 0 ns
     - +0.099 ns (ff, sign-off)
     - 0 after detailed route
     - 0 router, 0 deck
     - 6.80 mm2
     - Release 1.3: 21 spare gates and two new cells, 49 nets routed, met4
       and met5 held

   * - R31
     - Release 1.3 build, both sign-off runs
     - +0.193 ns (ss)
     - 0 ns
     - +0.099 ns (ff)
     - 0 after detailed route
     - 0 router, 0 deck
     - 6.80 mm2
     - make signoff from a clean clone: release 1.1 as R26, the ECO as R30b,
       SIGNOFF PASS on both
   * - R32
     - Tree stage, trials of a clk_evt tree by region
     - -
     -
     -
     -
     -
     - 6.80 mm2
     - Release 1.1's placement, latest pin 3.699 ns (R32f); R32h routed:
       4.000 ns, -0.630 ns on the reset's recovery
   * - R33
     - Full flows of the 1.4 sources
     - +0.295 ns (R33j)
     - 0 ns
     - +0.102 ns (ff)
     - 0 after detailed route
     - 0 router
     - 6.80 mm2
     - Region tree 3.896 ns (R33j); spare obstructions dropped; joined trunk
       nodes refused by the equivalence proof (R33m)
   * - R34
     - make signoff, 1.4 sources with release 1.1's tree
     - +0.464 ns (ss)
     - 0 ns
     - +0.096 ns (ff)
     - 0 after detailed route
     - 0 router, 0 deck
     - 6.80 mm2
     - SIGNOFF FAIL on electrical (184 data pins over the slew limit);
       clk_evt insertion 4.679 ns; not a release
   * - R35
     - Tree stage to the final layout on R34's placement, trials of the
       slew repair and the clk_evt tree
     - +0.259 ns (R35h)
     - 0 ns
     - +0.098 ns (ff)
     - 0 after detailed route
     - 0 router
     - 6.80 mm2
     - Slew repaired on the final global routes (R35a), spine along the
       channels (R35b, 4.442 ns), leaves at 0.20 ns (R35h, 4.355 ns)
   * - R36
     - make signoff, release 1.4
     - +0.257 ns (ss)
     - 0 ns
     - +0.097 ns (ff)
     - 0 after detailed route
     - 0 router, 0 deck
     - 6.80 mm2
     - SIGNOFF PASS, 30 checks; clk_evt insertion 4.355 ns, skew 0.428 ns;
       power 339.2 mW; release 1.4
   * - R37
     - make ci-route on the mended RTL, trials of the reset trees, the port
       1 read registers and the ECO's slew limit
     - +0.119 ns (R37f)
     - 0 ns
     - +0.100 ns (ff)
     - 0 after detailed route
     - 0 router
     - 6.80 mm2
     - Recovery -0.636 ns with one hub net to all top buffers (R37a); a
       chain from each hub (R37b, R37d); slew repaired against 0.435 ns in
       the ECO (R37f)
   * - R38
     - make signoff, release 1.5
     - +0.119 ns (ss)
     - 0 ns
     - +0.100 ns (ff)
     - 0 after detailed route
     - 0 router, 0 deck
     - 6.80 mm2
     - SIGNOFF PASS, 30 checks; clk_evt insertion 4.585 ns (4.5 ns
       missed), skew 0.583 ns; power 340.1 mW; release 1.5
   * - R39
     - Final layout of the synchronized test_mode, trials of the routed tap
       balance, the placement from legal positions and the density spreading
     - +0.136 ns (R39f, sign-off)
     - 0 ns
     - +0.115 ns (ff)
     - 0 after detailed route
     - 0 router
     - 6.80 mm2
     - Insertion 4.359 ns but reset path -0.457 ns (R39a); wire 7.632 m
       (R39b); densest bin 88.1% (R39d); setup kept into late taps (R39f,
       4.440 ns)
   * - R40
     - make signoff of 8fbe27b
     - +0.136 ns (ss)
     - 0 ns
     - +0.115 ns (ff)
     - 0 after detailed route
     - 0 router, 0 deck
     - 6.80 mm2
     - SIGNOFF FAIL on antenna alone: met4 into slice 6's addr1[1] at 948
       against 400, passed by the router's own check
   * - R41
     - make signoff, release 1.6
     - +0.123 ns (ss)
     - 0 ns
     - +0.115 ns (ff)
     - 0 after detailed route
     - 0 router, 0 deck
     - 6.80 mm2
     - SIGNOFF PASS, 30 checks; clk_evt insertion 4.444 ns, skew
       0.455 ns; power 338.5 mW; release 1.6
   * - R42
     - Tap split, rebalance and ECO trials on release 1.6's sources
     - +0.037 ns (R42g, sign-off)
     - 0 ns
     - +0.105 ns (ff)
     - 0 after detailed route
     - 0 router
     - 6.80 mm2
     - Release 1.6 rebuilt, 4.444 ns (R42a); dense taps split beside the
       first, 4.233 ns but setup -0.147 ns (R42d); delay cells out of taps
       that launch setup misses (R42f); a second setup round (R42g,
       4.234 ns)
   * - R43
     - make signoff, release 1.7
     - +0.037 ns (ss)
     - 0 ns
     - +0.105 ns (ff)
     - 0 after detailed route
     - 0 router, 0 deck
     - 6.80 mm2
     - SIGNOFF PASS, 30 checks; clk_evt insertion 4.234 ns, skew
       0.427 ns; power 338.4 mW; release 1.7
   * - R44
     - make signoff, c19e9ba (release 1.7 with the ACCESS_ERR reset test)
     - +0.037 ns (ss)
     - 0 ns
     - +0.105 ns (ff)
     - 0 after detailed route
     - 0 router, 0 deck
     - 6.80 mm2
     - SIGNOFF PASS, 31 checks, faults 15 of 15, record 29 of 29 against
       R43; figures as R43's

runs/signoff.csv held the main figures of the sign-off run on R26, as
``signoff run --record`` wrote them, in place of R20's, and those of the
ECO's sign-off run (name balaton_evr-eco1) from R30b, which R31 wrote again
unchanged. Sign-off's record check compares every later whole run with it.
R34 wrote its own figures in its clone, which were not taken in, since R34
is not a release. Release 1.4's balaton_evr rows held R36's figures, release
1.5's R38's, release 1.6's R41's, and from release 1.7 they hold R43's, as
its ``make signoff SIGNOFF_ARGS=--record`` wrote them. R44 ran without
``--record`` and its record check compared it with them. R40 wrote its figures in its own clone,
which were not taken in, since it failed.

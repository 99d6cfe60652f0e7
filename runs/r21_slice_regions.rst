R21 to R25 Slice logic beside its SRAM
======================================

The growth record of R20 (*R20 Growth by path class*) put each slice's
logic mostly in the channel band, up to 1.5 mm from its SRAM's read port,
with the worst path of every mode inside slice 5 and crossing the die. R21
is the set of trial placements and trial routes that looked for an
arrangement which keeps the slice logic at its SRAM, and R22 to R25 took
the arrangement chosen towards GDS. It was not adopted: its clk_evt trees
missed the insertion limit, and it recovered 7,900 um2 of cell area where
100,000 um2 was the aim. Release 1.1 keeps the floorplan of release 1.0,
and commit a1f0e3f holds the flow of this arrangement. All runs start from the netlist of
release 1.0 (79,185 cells) at the frozen outline. Trial figures come from
``make grt`` (setup with ideal clocks at the slow corner, then the trial
global route), and R20's own placement was routed the same way for
reference.

How a slice is split
--------------------

A slice is placed in three parts, found by connectivity from named
registers. The prefetch part is the port 1 read capture, the read index
and prefetch control, the three-entry queue, the window count, the head
compare and the fire register with its record copy (about 9,600 um2). It
is held in a region above the SRAM's top edge, which carries dout1. The
port 0 part is the port 0 read capture (about 1,200 um2), held in a region
under the bottom edge beside dout0. The band part is the channel
configuration, the per-channel decision and the output registers (about
19,500 um2). Between the prefetch part and the band only 21 wires cross
(fire, eight mask bits, six vernier bits and the head entry's six vernier
bits for the fine-trim carry), where a whole slice at its SRAM would send
its 184 channel wires north through the vertical channels, which run R03
had shown does not fit.

Trials
------

The first trials also held the band part in regions: one box per slice
under its channels (R21a to R21d, R21f), or one region over the whole band
(R21h). The global placer keeps every cell that is not a member out of a
region. With the band fenced, the trigger channels were pushed out of it
(R21a), and once they were members, the register file's readback and the
orderer's inputs were, so their wires ran round the band and the trial
routes overflowed. A region for the orderer over its strip and the south
band (R21j) made its internal paths no shorter and the placement repair
gave up at -0.95 ns. Holding only the prefetch and port 0 parts, with the
band free (R21e), overflowed fewer gcell edges than R20.

.. list-table::
   :header-rows: 1

   * - Run
     - Regions
     - Overflow
     - Placed WNS
     - Trial route WNS
     - Note
   * - R20 placement
     - none
     - 9,598
     - +1.180 ns
     - -0.109 ns
     - Reference, 10.00 m of global route
   * - R21a
     - prefetch, band part per slice
     - 627,403
     - +0.203 ns
     - -1.724 ns
     - Channels pushed out of the band
   * - R21b
     - as R21a, channels in the band boxes
     - 172,460
     - +0.807 ns
     - -3.304 ns
     - Port 1 capture still in the band
   * - R21c
     - prefetch, port 0, band per slice
     - 53,595
     - +0.295 ns
     - -1.922 ns
     - Register file pushed south, configuration readback round the band
   * - R21d
     - as R21c, readback registers in the band
     - 94,383
     - +0.443 ns
     - -2.559 ns
     -
   * - R21e
     - prefetch, port 0
     - 5,065
     - +0.798 ns
     - -0.508 ns
     - 9.42 m of global route
   * - R21f
     - prefetch, port 0, decision boxes at the foot of the band
     - 26,936
     - -1.537 ns
     - -2.916 ns
     - Placement repair gave up
   * - R21h
     - prefetch, port 0, one region over the band
     - 216,594
     - -0.621 ns
     - -3.582 ns
     -
   * - R21j
     - prefetch, port 0, orderer
     - 102,745
     - -0.947 ns
     - -3.439 ns
     - Placement repair gave up
   * - R21k
     - prefetch, port 0, finer trees
     - 19,660
     - +0.237 ns
     - -1.061 ns
     - scan_en leaves of 80 um, reset leaves of 50 um
   * - R21m
     - as R21k, density 0.70
     - 5,291
     - +0.797 ns
     - -0.346 ns
     - 9.76 m of global route
   * - R21o
     - as R21m, density 0.76
     - 42,561
     - +0.855 ns
     - -1.401 ns
     - 10.96 m of global route

Finer trees for scan_en and the resets (leaf tiles of 80 and 50 um, then
320 and 200 um) were carried to a full layout in R21l. They made no
saving: 24,100 um2 for scan_en and 20,900 um2 for the resets with the
repair below them, against 22,400 and 20,000 um2 in R20, since repair
still buffered the leaf nets, and the reset's recovery path from
evt_rst_n through the test bypass lost 0.9 ns to the extra level. The
trees stay as in release 1.0.

Two faults of the full layouts
------------------------------

The register file's readback register of each slice takes either the
port 0 read data or the channel configuration, which the band sends back
after the register file's channel select has gone up to it. Held beside
port 0 (R21n), all nine readback words ran back to the register file in
the south-west and the global route stopped on 992 nets across the
channel above the west log SRAM. Held at the foot of the band (R21p), the
readback mux into slice_read crossed the die in one cycle. Left free, as
in release 1.0, the placer puts each register on the way.

The ECO round of R21i and R21q stopped on the placement check: the
repair had put two antenna diodes beside a tie cell, inside the site of
padding that keeps conb_1 away from cells with poly contacts (npc.2). A
diode has no poly, so the flow now checks each tie cell against its
neighbours itself, with diodes, fillers and taps allowed, and the own
checks run the same test on the final layout. The check fails on a copy
of the layout with an inverter abutting a tie cell.

A port 1 read register left 120 um from its dout1 pin missed by 0.6 ns in
the ECO round of R21q, so the flow of the arrangement puts the port 1
registers over their pins before repair, as the port 0 registers already
were under theirs. The tie-cell check stays in the flow of release 1.1; the
rest of these changes stand in commit a1f0e3f.

R22 to R25
----------

R22 took the arrangement to GDS: prefetch and port 0 regions, the band
free, target density 0.70, trees as in release 1.0, and the ECO rounds set
to give slack beyond their aims back to area and power. Sign-off's slack
check passed in every mode (66 of 66 items) and so did power and IR drop,
but two faults stopped it.

The electrical check found 81 pins over the 0.5 ns slew limit at the slow
corner, the worst at slice 3's din0[25] with 1.03 ns, and the port
buffers of scan_en and scan_in among them. The hold rounds at the fast
corner had sized drivers down for area, which they may do once setup is
met there, and they do not see the slow corner's slew. The ECO rounds no
longer give slack back.

The own clock report found clk_evt at 5.167 ns of insertion and 1.0 ns of
skew at the slow corner, on slice 4's clk1::

    MISS clock_report slow func clk_evt: skew 1.001 ns (limit 0.6) over 25248 pins,
         from u_orderer.u_cut_queue.entry[1414]/CLK to gen_slice[4].u_slice.u_sram.u_macro/clk1
    MISS clock_report slow func clk_evt: insertion delay 5.167 ns (limit 4.5)

The trunk script gives each sink to its nearest tap, and took an SRAM at
its centre. Slice 4's clk1 stands at the SRAM's north-east corner, 700 um
from the tap that its centre chose, and the tree builder reached it over
785 um of wire from a clkinv_4. The other SRAM clock pins came 0.2 to
0.5 ns later than in R20, against 0.1 ns or less at the tree's own
estimate. Two settings of the tree builder changed nothing (a skew bound of
0.4 ns) or made it worse (buffers at most 200 um apart: 5.59 ns of
insertion and 0.92 ns of skew).

R23 and R24 gave each SRAM clock pin to the tap nearest the pin, R23 with
the trunk's extent taken from the pins and R24 with it taken from the
centres as before. Both gave the same trunk: one tap over the north-east
gathered 3,343 sinks under a 1.2 ns local tree, the trunk's balance delays
every tap to the latest (4.560 ns against 4.338 ns in R22), and R24 ended
at 4.892 ns of insertion with 0.569 ns of skew and -0.465 ns of setup in
the flow's final timing. R25 capped each tap at twice the mean count of
sinks, nearest sinks first, and the taps that took the overflow got
branches of up to 1.8 mm: the balance ended at 5.276 ns, and the run was
stopped after the tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Clock sinks to taps
     - Trunk balance
     - clk_evt insertion, skew at ss
     - Setup at ss, flow's final timing
   * - R20
     - nearest, SRAMs at their centre
     - 4.296 ns
     - 4.406 ns, 0.485 ns
     - +0.224 ns
   * - R22
     - nearest, SRAMs at their centre
     - 4.338 ns
     - 5.167 ns, 1.001 ns
     - +0.406 ns
   * - R23, R24
     - nearest, SRAMs at their pins
     - 4.560 ns
     - 4.892 ns, 0.569 ns (R24)
     - -0.465 ns (R24)
   * - R25
     - nearest with room
     - 5.276 ns
     - stopped
     - stopped

The trunk and its taps were designed for row channels that held wires
alone. With a tenth of the registers in them, the trunk needs taps placed
for the new sink density, which these runs did not reach.

.. list-table::
   :header-rows: 1

   * - Figure
     - R20
     - R22
   * - Standard-cell area
     - 1,590,387 um2
     - 1,582,459 um2
   * - Growth over synthesis
     - 383,518 um2
     - 375,590 um2
   * - Routed wire
     - 7.957 m
     - 7.691 m
   * - Utilization after routing
     - 72.5%
     - 65.5%
   * - Densest 50 um bin
     - 91.4% (orderer strip)
     - 89.7% (orderer strip)
   * - Setup at ss, flow's final extraction
     - +0.224 ns
     - +0.406 ns
   * - Hold at ff, flow's final extraction
     - +0.102 ns
     - +0.128 ns
   * - clk_evt insertion and skew at ss
     - 4.406 ns, 0.485 ns
     - 5.167 ns, 1.001 ns

The utilization is lower at nearly the same area because the row channels,
which held only wires in release 1.0, are now open to the placer
(2.414 mm2 against 2.194 mm2).

Growth by class against R20, in um2 (``make growth``):

.. list-table::
   :header-rows: 1

   * - Class
     - R20
     - R22
   * - Slice SRAM read data (port 1) into the slice
     - 7,481
     - 0
   * - Inside one slice
     - 40,805
     - 36,037
   * - Slice to its trigger channels
     - 5,798
     - 6,531
   * - Slice to the orderer
     - 698
     - 4,340
   * - Inside the orderer
     - 109,347
     - 103,833
   * - Inside the trigger channels of one slice
     - 28,550
     - 27,210
   * - Register-file readback
     - 21,860
     - 26,821
   * - Register-file writes to the slices and channels
     - 15,151
     - 20,236
   * - Inside the register file
     - 14,551
     - 12,175
   * - Scan chains
     - 15,367
     - 11,168
   * - Clock trees, scan_en, resets
     - 84,735
     - 87,604
   * - Orderer to the log SRAMs, spare cells, rest
     - 39,174
     - 39,635

The read data no longer costs repair, and the slices cost 4,800 um2 less
inside, but the broadcast buses of the register file now reach SRAM edges
that face busy row channels, and they took most of it back. Nearly all of
the growth sits on paths that the slice arrangement does not touch: inside
the orderer, inside the channel groups, on the register file's buses and
in the trees.

Power and area
--------------

Sign-off's power check at the typical corner, on the bench's workload,
gives R22 344.95 mW against 342.67 mW for R20, both estimates on the SRAM's
typical view. The parts hardly move: the SRAMs take 133.0 mW in both, the
registers 136.2 mW (about 5.2 uW each, whatever their size), the clock tree
74.8 mW against 72.1 mW, and all other gates 0.95 mW against 1.30 mW. Moving
logic and removing repair buffers cannot take 5% (17 mW) off this figure:
only fewer registers on the clock, or a clock tree a quarter lighter, can.

Three arrangements were taken past placement: the slice parts held in the
band as well (R21c, R21h), the orderer held in its strip (R21j), and the
prefetch and port 0 parts alone (R21e to R25). The first two failed at the
trial route, and the third came within 0.6% of release 1.0's cell area.
The growth table explains why. The repair of release 1.0 sits inside the
orderer (109,347 um2), in the clock, reset and scan_en trees (84,552 um2),
inside the slices and their channel groups (69,355 um2) and on the register
file's buses (51,562 um2), and no arrangement of the slices reaches the
first two. Both targets stay open in signoff/pending.

Not checked
-----------

R22 was not taken through the DRC deck, LVS, the bench on its netlist or
equivalence, because its clock trees had missed already. Figures on paths
through the SRAMs, and every power figure, rest on the SRAM's typical-only
view and are estimates.

R20 Growth by path class
========================

The growth table of ``make density`` says what kind of cell repair added to
R20: 383,518 um2 over the synthesized netlist (+31.8%), three quarters of it
setup and slew repair. This record says on which paths that growth sits. All
figures come from the database of run R20, the release 1.0 build of the
design at commit 8f35d90: its final routed DEF, its synthesized netlist and
its slow-corner SPEF, read into plain OpenROAD by ``make growth``. Nothing
was rebuilt for it.

How a cell is classed
---------------------

Every cell of the final layout that is not in the synthesized netlist, and
every synthesized cell that repair resized or removed, keeps its kind exactly
as the growth table gives it (the script runs the same classification and
prints the same table). For the class we trace back through the added cells
to the synthesized driver, and forward to the synthesized loads, and name
each end by the unit that holds it: slice s, the port of its SRAM, the eight
channels of slice s, the orderer, the log SRAMs, the register file and so
on. The glue that synthesis left at the top level (the readback multiplexers
among it) is traced through as well. A resized cell is its own driver, and a
removed one takes its loads from the synthesized netlist.

The classes are tried in the order of the table below, and a cell that
serves several goes to the first class whose rule it meets, so it is counted
once. For example, a buffer whose loads include both the slice and one of
its channels is counted as "slice to its trigger channels". Scan inputs
(SCD) are left out of the data classes, so a buffer that repair put ahead of
the next flop's scan input alone falls in "scan chains". The clock, reset and
scan_en trees, with the repair that the growth table moves onto them, take
their class from their kind. "Rest" is an explicit last rule for cells whose
ends are known but fit no class. A cell that reaches no synthesized driver or
load stops the script, and so does a class total more than 0.1% off the
growth.

Wire is the routed length of every signal net, the nets between added
buffers included. A net takes the class of the cell that drives it, or,
where a synthesized cell or a port drives it, the class of its ends.

Growth by class
---------------

Areas are in um2. "Resized" is the synthesized cells resized less those
removed. "Trees" holds the clock, reset and scan_en trees with their repair
buffers, and "other" holds port buffers, hold buffers, antenna cells, tie
cells and spare cells.

.. list-table::
   :header-rows: 1

   * - Class
     - Setup buffers
     - Remapped
     - Resized
     - Slew and length
     - Trees
     - Other
     - Area
     - Share
     - Cells added
     - Wire
   * - Clock trees
     - 0
     - 0
     - 0
     - 0
     - 41,111
     - 0
     - 41,111
     - 10.7%
     - 1,895
     - 318 mm
   * - Spare cells
     - 0
     - 0
     - 0
     - 0
     - 0
     - 14,335
     - 14,335
     - 3.7%
     - 2,319
     - 9 mm
   * - scan_en
     - 314
     - 0
     - 0
     - 449
     - 22,374
     - 26
     - 23,163
     - 6.0%
     - 3,532
     - 279 mm
   * - clk_evt resets
     - 31
     - 0
     - 15
     - 180
     - 20,019
     - 33
     - 20,278
     - 5.3%
     - 1,898
     - 172 mm
   * - clk_rx and clk_ring resets
     - 175
     - 0
     - 4
     - 0
     - 0
     - 4
     - 183
     - 0.0%
     - 20
     - 2 mm
   * - Scan chains
     - 7,736
     - 4
     - -23
     - 6,972
     - 0
     - 678
     - 15,367
     - 4.0%
     - 2,169
     - 450 mm
   * - Slice SRAM read data (port 1) into the slice
     - 5,562
     - 0
     - 0
     - 1,882
     - 0
     - 38
     - 7,481
     - 2.0%
     - 897
     - 248 mm
   * - Orderer to the log SRAMs
     - 2,301
     - 0
     - 31
     - 689
     - 0
     - 0
     - 3,022
     - 0.8%
     - 342
     - 88 mm
   * - Register-file readback
     - 16,095
     - 216
     - 960
     - 4,518
     - 0
     - 70
     - 21,860
     - 5.7%
     - 2,411
     - 679 mm
   * - Slice to its trigger channels
     - 1,740
     - 1,693
     - 2,068
     - 256
     - 0
     - 40
     - 5,798
     - 1.5%
     - 719
     - 137 mm
   * - Slice to the orderer
     - 282
     - 50
     - 153
     - 186
     - 0
     - 28
     - 698
     - 0.2%
     - 81
     - 22 mm
   * - Inside one slice
     - 29,871
     - 6,430
     - 287
     - 4,145
     - 0
     - 73
     - 40,805
     - 10.6%
     - 7,027
     - 1,007 mm
   * - Inside the orderer
     - 83,697
     - 24,779
     - -5,580
     - 6,092
     - 0
     - 360
     - 109,347
     - 28.5%
     - 17,849
     - 2,419 mm
   * - Inside the channels of one slice
     - 12,767
     - 1,709
     - 13,286
     - 762
     - 0
     - 25
     - 28,550
     - 7.4%
     - 3,546
     - 745 mm
   * - Inside the register file
     - 10,352
     - 223
     - 950
     - 2,920
     - 0
     - 106
     - 14,551
     - 3.8%
     - 1,596
     - 457 mm
   * - Register-file writes to the slices and channels
     - 12,397
     - 330
     - 28
     - 2,371
     - 0
     - 25
     - 15,151
     - 4.0%
     - 1,849
     - 400 mm
   * - Rest
     - 17,573
     - 1,474
     - -1,819
     - 1,221
     - 0
     - 3,368
     - 21,817
     - 5.7%
     - 3,440
     - 527 mm
   * - Total
     - 200,894
     - 36,908
     - 10,359
     - 32,645
     - 83,505
     - 19,208
     - 383,518
     - 100%
     - 51,590
     - 7,957 mm

The classes add up to the growth exactly, and the wire over every routed net
comes to 7.957 m (sign-off recorded 7.954 m for R20). The 278 nets without a
route are the tie outputs of spare cells. The kind columns add up to the
growth table of R20 line for line.

Half the growth sits inside single units: 193,253 um2 inside the orderer,
the slices, the channel groups and the register file, on 4.63 m of the
7.96 m of wire. The orderer alone takes 28.5%, nearly all of it setup
buffers and remapped logic. The interfaces that the floorplan was drawn
around are small by comparison. Slice SRAM read data, slice to channels,
slice to orderer and orderer to log together come to 16,999 um2 (4.4%). The
two long ring paths to the register file in the south band, readback and
writes, take 37,011 um2 (9.7%). The rest is spread thin, and its largest
entries are a cross-slice path and the channel outputs::

       2,207 um2  slice5,slice7 -> slice5
       1,395 um2  ebuf -> ebuf
       1,015 um2  interlock -> chan0,chan1,chan2,chan3,chan4,chan5,chan6,chan7,chan8,interlock
         682 um2  chan2 -> pin trig_code
         654 um2  timebase -> timebase

In all, the channel groups to their trigger pins take about 3,800 um2 of the
rest and the interlock permits to the channels about 1,500 um2. Most of the
remainder is the decoder side (ebuf, decoder, timebase, ring) and the port
buffers.

Worst setup paths
-----------------

The worst five endpoints at ss_100C_1v60 with the final slow SPEF are the
same paths, with the same slacks, in the functional, shift and capture
modes, because the shift and capture constraints time the same clk_evt
register paths. Wire is the routed length of every net on the path, branches
to other loads included, and span is the Manhattan distance from startpoint
to endpoint. Every buffer on these paths was added by repair.

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack
     - Wire
     - Span
     - Cells
     - Buffers (added)
   * - gen_slice[5].u_slice.window_count[16]
     - gen_slice[5].u_slice.queue_entry[0][8]
     - +0.225 ns
     - 9,065 um
     - 213 um
     - 34
     - 24 (24)
   * - gen_slice[7].u_slice.u_sram.u_macro dout1[4]
     - gen_slice[7].u_slice.u_sram.p1_rdata[4]
     - +0.232 ns
     - 2,304 um
     - 832 um
     - 10
     - 8 (8)
   * - u_regfile.slice_data[6][29]
     - u_regfile.slice_read[29]
     - +0.237 ns
     - 8,854 um
     - 3,277 um
     - 27
     - 23 (23)
   * - u_orderer.u_fired_queue.read_ptr_q[4]
     - u_orderer.log_wdata_q[22]
     - +0.308 ns
     - 6,928 um
     - 3,285 um
     - 40
     - 28 (28)
   * - gen_slice[5].u_slice.window_count[16]
     - gen_slice[5].u_slice.queue_entry[0][11]
     - +0.320 ns
     - 9,108 um
     - 256 um
     - 34
     - 24 (24)

The worst path is the one that sign-off reports, but its slack here is
33 ps better than sign-off's +0.192 ns. The final stage's own timing summary
gave +0.224 ns on the same parasitics, so the gap lies between the flow's
timer set-up and sign-off's. It was not traced further.

The worst path starts and ends 213 um apart in the south-west corner, at
(284, 207) and (105, 174), far from slice 5's SRAM and from the centroid of
its logic, and still crosses 24 repair buffers. The register-file and
orderer paths each cross the die, from the east side to the south-west.

Spread of the units
-------------------

The table gives the synthesized cells of each unit in the final layout, in
um. Spread is the mean Manhattan distance of a cell from the centroid.
Distances run from the middle of the slice SRAM's dout1 pins and between
centroids. The orderer's dout1 column gives its distance from the din0 pins
of u_log_lo and u_log_hi instead.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Bounding box
     - Centroid
     - Spread
     - dout1 to centroid
     - Slice to channels
     - To orderer
   * - Orderer
     - 22,740
     - (23, 7) to (2908, 2120)
     - (2464, 936)
     - 897
     - 2,052 and 1,329
     -
     -
   * - Slice 0, dout1 at (402, 1932)
     - 2,319
     - (35, 377) to (2677, 2251)
     - (229, 2073)
     - 151
     - 314
     -
     - 3,372
   * - Channels 0 to 7
     - 2,885
     - (6, 1998) to (321, 2327)
     - (138, 2208)
     - 163
     - 540
     - 226
     - 3,599
   * - Slice 1, dout1 at (402, 1449)
     - 2,172
     - (7, 140) to (2538, 2232)
     - (678, 2005)
     - 259
     - 831
     -
     - 2,855
   * - Channels 8 to 15
     - 2,904
     - (306, 1979) to (911, 2327)
     - (708, 2215)
     - 178
     - 1,071
     - 240
     - 3,035
   * - Slice 2, dout1 at (402, 966)
     - 2,265
     - (11, 317) to (2587, 2202)
     - (387, 1571)
     - 855
     - 621
     -
     - 2,713
   * - Channels 16 to 23
     - 2,928
     - (312, 1979) to (703, 2327)
     - (488, 2206)
     - 164
     - 1,325
     - 735
     - 3,247
   * - Slice 3, dout1 at (1286, 1932)
     - 2,254
     - (185, 341) to (2292, 2243)
     - (1090, 2087)
     - 151
     - 351
     -
     - 2,526
   * - Channels 24 to 31
     - 2,884
     - (867, 2017) to (1257, 2327)
     - (1047, 2230)
     - 158
     - 536
     - 185
     - 2,712
   * - Slice 4, dout1 at (1286, 1449)
     - 2,263
     - (860, 904) to (2273, 2248)
     - (1410, 2092)
     - 157
     - 767
     -
     - 2,211
   * - Channels 32 to 39
     - 2,905
     - (1213, 2071) to (1628, 2327)
     - (1437, 2239)
     - 156
     - 941
     - 175
     - 2,331
   * - Slice 5, dout1 at (1286, 966)
     - 2,137
     - (11, 151) to (2551, 2224)
     - (1599, 1708)
     - 1,000
     - 1,055
     -
     - 1,638
   * - Channels 40 to 47
     - 2,827
     - (1622, 2063) to (1995, 2327)
     - (1802, 2229)
     - 151
     - 1,780
     - 725
     - 1,956
   * - Slice 6, dout1 at (2168, 1932)
     - 2,310
     - (152, 320) to (2583, 2229)
     - (2153, 2072)
     - 136
     - 155
     -
     - 1,448
   * - Channels 48 to 55
     - 2,860
     - (1956, 2063) to (2322, 2327)
     - (2140, 2231)
     - 148
     - 327
     - 172
     - 1,620
   * - Slice 7, dout1 at (2168, 1449)
     - 2,196
     - (307, 469) to (2628, 2232)
     - (2450, 2058)
     - 160
     - 890
     -
     - 1,137
   * - Channels 56 to 63
     - 2,871
     - (2289, 2077) to (2668, 2327)
     - (2483, 2239)
     - 144
     - 1,104
     - 214
     - 1,322
   * - Slice 8, dout1 at (2168, 966)
     - 2,283
     - (744, 428) to (2856, 2240)
     - (2680, 1981)
     - 248
     - 1,526
     -
     - 1,260
   * - Channels 64 to 71
     - 2,856
     - (2615, 1897) to (2908, 2327)
     - (2817, 2170)
     - 161
     - 1,853
     - 327
     - 1,587

Every slice's box reaches far across the die, because a few of its cells
(the SRAM wrapper's registers among them) sit by the SRAM while the bulk
sits elsewhere. The centroids and spreads show where the bulk went.

Where the units should sit
--------------------------

The logic of seven slices sits in the north band next to its channels
(centroids at 1,981 to 2,092 um, 172 to 327 um from the channel centroids),
which is beside the dout1 pins only for the slices of SRAM row 0. For rows 1 and 2 the read data travels 620 to 1,530 um, and slices 2
and 5 are split between the SRAM and the band, with spreads of 855 and
1,000 um and the worst path of every mode in slice 5. By these figures the
slice logic belongs at its SRAM. Repair inside the slices is seven times the
repair between slice and channels (40,805 against 5,798 um2), and the read
data adds 7,481 um2 more. The channels should stay in the north band in
channel order, where they are compact (spreads of 144 to 178 um) and face
their pins. With the slices of rows 1 and 2 held at their SRAMs, the
slice-to-channel wires grow to about 1.0 mm for row 1 and 1.3 to 1.9 mm for
row 2 (the dout1-to-channel column), so their repair is the figure to watch
in that trial. The orderer is the largest class by far. Its centroid lies in
its strip on the east side, but its cells spread over the whole die (897 um
from the centroid on average), and nearly all of its growth is on its own
internal paths, so it should be held in the strip. Its writes to the log SRAMs cost only 3,022 um2 even though
the write pins sit 1.3 and 2.1 mm from its centroid. The register file was
not measured here, but its worst path runs from (2537, 1314) to
(368, 209), so it is spread in the same way.

Not checked
-----------

The placed DEF was not read, so the spread is that of the final layout
after repair and not of global placement. The classes rest on the names
that the units carry, and the rule of the first class counts a shared
buffer against one class only. The path wire counts the whole of each net,
so for the high-fanout window_count nets it is far above the length from
driver to the next cell. The 33 ps gap to sign-off on the worst path was
not explained. Hold and the fast corner were not looked at, and figures on
paths through the SRAMs rest on their typical-only view, so they are
estimates.

When the DEF is missing, the script stops at once with exit status 1
(``missing input: .../final/missing.def``), before it reads anything.

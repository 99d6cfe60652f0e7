R04 Routing channels sized from the wire counts
===============================================

From R03 on, the channels inside the slice array carry wires and repair
buffers only. A soft blockage covers the slice array from the west edge to
the halo of the east column and from the log SRAMs to the halo of the north
row, and the channel under the log SRAMs. The global placer keeps logic out,
so the slice logic settles in the channel band next to its channels.

Channel widths
--------------

We sized each channel from the wires that must cross it, at the trial
route's capacity: about 2.0 tracks per micron across a vertical channel
(met2 and met4) and 2.9 along a row channel without cells (met1 and met3),
used to 80%.

.. list-table::
   :header-rows: 1

   * - Channel
     - Wires
     - Width
   * - Vertical channels together, at the row-0 line
     - Port 1 of six SRAMs (6 x 42), port 0 and configuration buses
       to and from the register file, about 550
     - 340 um needed, 440 um given (west 120, two of 160)
   * - Row channel between slice rows
     - Port 0 field of the upper SRAM (75) and port 1 field of the lower one
       (42), about 120 at any point
     - 52 um needed, 80 um given
   * - Between the log SRAMs and row 2
     - Orderer to log SRAMs (77), port 0 of row 2 (75)
     - 65 um needed, 120 um given
   * - Under the log SRAMs
     - Log readback to the register file (75), at least 20 um from the edge
     - 40 um

The outline rule now counts only the area open to the placer: the core less
the SRAMs with their halos, less the routing channels and less the keep-out.
At 55% of that area, the die grows to 2942 by 2356 um (6.93 mm2), with a
349 um channel band and a 441 um orderer strip.

Result
------

This run used the same netlist as R03 but constraints with scan_clk
exclusive to each functional clock, from a scratch copy. Overflow fell from
130,517 (R03 on the same constraints) to 62,147, and the slice array held
only 6,000 of it. The south band now held 43,000, over the log SRAMs, where
their detailed met3 and met4 obstructions leave some tracks. Guides over the
log SRAM row named the reason: 65 nets between the stream decoder in the
south-west corner and the elastic buffer, which the placer had put east of
the log SRAMs, and 44 nets of the log SRAMs' own read registers, placed away
from their pins.

Timing got worse, -4.27 ns at placement (TNS -494 ns). The worst paths were
inside slice 4, whose prefetch queue had gone to the south band while its
port 1 read registers stayed in the channel band, about 60 logic and buffer
levels apart.

.. list-table::
   :header-rows: 1

   * - Figure
     - R03 (same constraints)
     - R04
   * - Die
     - 5.86 mm2
     - 6.93 mm2
   * - WNS / TNS at placement
     - -1.63 / -25 ns
     - -4.27 / -494 ns
   * - Global route overflow
     - 130,517
     - 62,147

The overflow counts mix gcell edges of every layer. Capture mode was not
timed in this run.

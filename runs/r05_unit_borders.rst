R05 Synthesis keeps the borders of slices, channels and orderer
================================================================

Flat synthesis shares logic across unit borders. That is harmless when the
units sit together, but here the slices, the channels and the register file
lie up to 2 mm apart, and shared decode or readback logic multiplies the
wires between them. We counted the nets between units in two netlists of the
same RTL:

.. list-table::
   :header-rows: 1

   * - Between
     - Logic shared across borders
     - Borders kept
   * - Slices and channels
     - 1,895
     - 1,663 (9 x 184, the ports)
   * - Slices and the register file
     - 1,647
     - 19, plus 335 through top-level logic
   * - Slices and the orderer
     - 286
     - 282 (9 x 31)

Synthesis now keeps evr_queue_slice, evr_trigger_channel and
evr_event_orderer as they are written and writes the netlist flat, so every
cell carries its instance's name. Register names are unchanged. The cell
count rose from 75,075 to 78,268 and the area by 0.4%.

Overflow fell from 62,147 (R04) to 17,539, with 812 left in the slice array
and 10,700 in the channel band. Timing did not follow. The worst path,
-13.78 ns at placement, ran inside slice 5 from its port 1 read register in
the south band to its queue registers in the channel band, through an
18-bit compare that the placer had strung out between the two, 83 cells deep
with buffers. Slice 5 sits in the bottom row, and the register file in the
south-west pulled part of its logic south.

.. list-table::
   :header-rows: 1

   * - Figure
     - R04
     - R05
   * - Cells after synthesis
     - 75,075
     - 78,268
   * - WNS / TNS at placement
     - -4.27 / -494 ns
     - -13.78 / -486 ns
   * - WNS after trial route
     - -8.10 ns
     - -15.86 ns
   * - Global route overflow
     - 62,147
     - 17,539

This run used the scratch constraints of R04. Capture mode was not timed.

R06 Trial placement and route of the second arrangement
=======================================================

This is the trial layout that the flow now builds at full size, with the
functional constraints as they stand. It keeps R04's channels and R05's
synthesis and adds the fixes below, each found in the worst paths or the
congestion map of the runs before.

* Timing repair after placement, with ideal clocks. Repair for slew and
  capacitance alone had strung long chains of small buffers on every long
  net: R05's 83-cell path and 50-cell reset paths. Without timing repair the
  final arrangement placed at -5.45 ns with 62,130 overflowed edges (scratch
  constraints), and with it at +1.63 ns with 10,935 (the constraints as they
  stand). In this run repair took out 15,000 of those buffers and put in
  12,200 better placed ones.
* Scan flop swap reads the constraints again. The swap makes each flop anew,
  and every exception that named a flop (the elastic buffer's FIFO words, the
  ring handshake) lost it, so placement had timed those crossings as plain
  paths. Timing repair reads the constraints once more for the scan ports,
  whose exceptions name nothing until the chains are stitched.
* Reset buffer trees by tile, like the scan_en tree, built after global
  placement, and the reset synchronizers placed beside their reset pins. In
  capture mode the reset pin bypasses the synchronizer and must reach every
  register within a cycle. With the synchronizer where the placer left it,
  in the channel band, capture missed by 5.81 ns.
* Port 0 read registers of the slice SRAMs placed beside their dout0 pins,
  and soft blockages also between the log SRAMs, where slice logic had been
  pushed.
* Clock controllers placed after the taps and clear of them. The early
  sign-off found 19 cells beyond 15 um from a tap in the rows where the
  controllers had taken the taps' places.
* Row channels narrowed from 80 to 60 um, the channel between the log SRAMs
  and row 2 from 120 to 80 um, and the west channel from 120 to 60 um for
  column channels of 200 um. R05 showed spare capacity across the rows and
  the west channel, and the channel band grows from 349 to 406 um.

We also tried placement regions (fences) for the channel band, the orderer,
the south band and the register file. Every variant routed worse than none,
from 25,000 to over 900,000 overflowed edges: the channel band holds the
channels and all nine slices at about 60% and leaves no room for repair
buffers, which then spill into the routing channels. The flow uses none.

Results
-------

::

  Floorplan: die 2927.90 x 2344.64 um (6.865 mm2)
  Floorplan: routing channels 0.991 mm2, open to placement 2.254 mm2, utilization 54.9%
  Placed func: worst setup slack 1.122 ns, total 0.00 ns
  Placed capture: worst setup slack 1.122 ns, total 0.00 ns
  Global route: worst setup slack -0.871 ns, total -0.87 ns
  [INFO GRT-9010] 5079 gcell edges exceed the adjusted capacity by 9889 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (469.2, 441.6) (496.8, 469.2) um: 135% of what detailed routing can fill; 1.8% of the die is above 100%.

.. list-table::
   :header-rows: 1

   * - Figure
     - R05
     - R06
   * - Cells after synthesis
     - 78,268 (scratch constraints)
     - 82,375
   * - Die
     - 6.93 mm2
     - 6.87 mm2
   * - Utilization, floorplan / placed
     - 54.9% / not measured
     - 54.9% / 65.7%
   * - WNS / TNS at placement, func
     - -13.78 / -486 ns
     - +1.12 / 0 ns
   * - WNS / TNS at placement, capture
     - not timed
     - +1.12 / 0 ns
   * - WNS after trial route (func)
     - -15.86 ns
     - -0.87 ns
   * - Global route overflow
     - 17,539
     - 9,889 (met1 7,139, met2 840, met3 1,839, met4 71)

The worst placed paths in both modes now run through the orderer's record
queues: read_ptr_q to log_wdata_q, 9 to 12 logic levels and fanouts up to
21, at +1.12 ns. After the trial route the worst path, at -0.87 ns, runs
inside slice 5 from fetch_valid_2 to reading, 6 logic levels and 20
repeaters: part of slice 5's prefetch logic still sits in the south band by
the gap between the log SRAMs, and its wires go out to the rest of the slice
and back. The next worst ends at u_regfile.slice_read[5] at 0.00 ns. What
overflow is left lies
in the south band around the low log SRAM (6,900) and at the mouths of the
column channels (2,400).

Placement adds 10.8 points of utilization (repair buffers, upsizing,
the scan_en and reset trees), so the floorplan check now allows 12 points
over the 55% target. The clock tree will add more, and the final utilization
should be watched against the roughly 68% at which sky130hd blocks on met1
to met4 have still routed.

The early sign-off on this placement passed lock, placement (taps), sdc,
constrained and exceptions (SIGNOFF PARTIAL). Synthesis with these
constraints still times scan_clk against clk_evt and reports clk_evt missed
by 7.13 ns, which pads the netlist by about 4,000 cells (82,375 against
78,286 with scan_clk exclusive). The outline and every figure here will
shift a little once the constraints carry that relation.

Unchecked: hold, the fast corner, shift mode, and detailed routing.

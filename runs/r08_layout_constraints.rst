R08 Trial placement with the layout constraints
===============================================

Until R07, synthesis and placement read the functional constraints. There
scan_clk reaches every flop through the controllers' clock OR with no
relation to the functional clocks, and synthesis, which does not carry case
constants through the library clock gates, launched trig_code from scan_clk
and missed clk_evt by 7.1 ns. It then padded the netlist (82,375 cells).
From R08 on, synthesis and layout read the layout constraints, which leave
test_mode and scan_en free, declare scan_clk exclusive to each functional
clock behind the clock muxes, and so also time the capture paths and
scan_en to every scan flop during placement.

The RTL of this run closes the shot after a 320-cycle drain and refuses
EB_CFG above 11. A trial with a 256-record cut queue gave 85,419 cells and
an outline of 7.12 mm2, over the limit, so the cut queue stayed at 128
records (see the design review, R3-3).

.. list-table::
   :header-rows: 1

   * - Figure
     - R06
     - R08
   * - Synthesized cells
     - 82,375
     - 78,276 (77,459 logic)
   * - Die
     - 6.87 mm2
     - 6.80 mm2 (2915 by 2334 um)
   * - Utilization at floorplan, open area
     - 54.9%
     - 54.8%
   * - Utilization after placement, open area
     - 65.7%
     - 67.8%
   * - WNS / TNS placed, func
     - +1.12 / 0 ns
     - +1.05 / 0 ns
   * - WNS / TNS placed, capture
     - +1.12 / 0 ns
     - +1.05 / 0 ns
   * - WNS after trial route
     - -0.87 ns
     - -0.18 ns
   * - Trial route overflow (gcell edges)
     - 9,889
     - 8,257 (13,815 tracks)

Placement grew utilization by 13 points, more than in R06, because scan_en
and the capture paths are now repaired too. The floorplan check's ceiling
of 68% is the utilization at which such a block is known to route, and R08
sits just under it. The overflow lies in the north band over columns 0 and
1, where the slice logic crowds (design review R3-1), and at the mouths of
the channels by the log SRAMs.

Not run here: the clock tree, detailed routing, hold and the fast corner.

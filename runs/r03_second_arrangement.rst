R03 Second arrangement as planned
=================================

This run takes the plan's alternative arrangement at 9 slices and at the
outline that the utilization rule gives. The slice SRAMs stand at R0 in three
columns of three, slice s in column s/3 and row s mod 3 counted from the
north. The two log SRAMs form a row in the south band, turned to R180 so that
port 0 faces the orderer to the north and east and port 1 faces the register
file to the west. The orderer has the strip east of the slice columns above
the keep-out and the south band between the log SRAMs and the keep-out. As
planned, each slice's logic was free to sit in the 60 um channel above its
SRAM and in the 100 um channel to its right.

Synthesis was flat, with the functional constraints as they stood (82,160
cells). The die came out at 2705 by 2165 um (5.86 mm2) for 1.24 mm2 of cells
with scan flops at 55%.

Global route left 110,380 overflowed gcell edges::

  Layer     Resource   Demand   Usage (%)   Total Congestion
  met1        343688   290627      84.56%      52406
  met2        415922   328477      78.98%      32665
  met3        445998   332508      74.55%      13712
  met4        416341   179465      43.11%      11597

We binned the overflow by region. The channels inside the slice array held
62,000 of it, the south band around the log SRAMs 26,000 and the channel band
5,500. Counting the placed nets that cross a line through the middle of each
SRAM row gave 654, 687 and 662, against about 480 tracks in the three
vertical channels (met2 at 0.46 um and met4 at 1.38 um less the straps, after
the trial route's layer adjustments, about 2 tracks per micron). The placer
had also filled the channels with slice and channel logic, whose own wiring
takes most of met1 and met2 there.

The crossing count is the whole story. A slice sends 184 wires to its eight
channels, so with its logic beside an SRAM in rows 1 or 2 those wires climb
the vertical channels: 6 x 184 = 1104 at the row-0 line, plus the register
file's buses. With the slice logic in the channel band instead, only the
SRAM ports cross: 42 wires of port 1 per SRAM (dout1, addr1, csb1), the
access and read data of port 0, and the configuration buses, about 550 in
all. At 2 tracks per micron and 80% use, that needs about 340 um of vertical
channel, and the 1104 would need over 1000 um, which does not fit in 7 mm2
beside 2049 um of SRAM. So R04 keeps the channels for wires only, sizes them
from these counts, and lets the slice logic go to the channel band.

.. list-table::
   :header-rows: 1

   * - Figure
     - R02 (first arrangement, 12 slices)
     - R03
   * - Die
     - 7.28 mm2
     - 5.86 mm2
   * - WNS / TNS at placement (func)
     - -1.85 / -290 ns
     - -1.74 / -56 ns
   * - WNS after trial route
     - -3.79 ns
     - -3.81 ns
   * - Global route overflow
     - 151,246
     - 110,380

Unchecked here: capture mode. The functional constraints had no relation
between scan_clk and the functional clocks, so synthesis timed scan_clk
launches against clk_evt captures and missed clk_evt by 7 ns. The placed
figures above are from the same file.

R02 First arrangement, trial placement and route
================================================

The first floorplan of the plan was taken through placement, trial global
route and a trunk-only clk_evt run on a copy of the RTL at 12 slices
(102,428 cells after synthesis). The slice SRAMs stood at R0 in three
columns of four with 50 um channels, the two log SRAMs were rotated and
stacked in an east column above the keep-out, and the orderer had the strip
between them and the slice columns.

The outline came out over the limit. With 1.49 mm2 of cells (scan flops
counted) at 55% of the placeable core, the die was 3015 by 2413 um, or
7.28 mm2, against the 7 mm2 of the specification. At 9 slices that alone
would have gone away, so it did not decide the arrangement.

The congestion map did. Global route ended with 151,246 overflowed gcell
edges, spread over 23% of the die::

  Layer     Resource   Demand   Usage (%)   Total Congestion
  met1        421074   389223      92.44%      77193
  met2        500798   443643      88.59%      40044
  met3        538217   435178      80.86%      24383
  met4        500020   308638      61.73%       9626
  Total      1960109  1576682      80.44%     151246

The overflow sat in the 50 um vertical channels between the SRAM columns,
at the mouths of those channels in the channel band, and in the south band.
Every wire between a slice and its channels, the orderer and the register
file has to pass the SRAM columns in these channels, because the SRAMs block
li1 to met4, and the placer had also filled the channels with logic. This is
the failure that the plan foresaw for the first arrangement, so the next run
(R03) takes the alternative arrangement.

Timing followed the wires. Worst setup slack at ss was -1.85 ns (TNS
-290 ns) at placement and -3.79 ns after the trial route, on the register
file's readback of the slice SRAMs and on the reset recovery paths.

The trunk-only clk_evt run put a trunk of clkbuf_16 stages at 3.3 to 3.7 ns
from the controller to the taps, against 2.0 ns in the budget, and the tree
builder made six levels under each tap. Registers saw 5.75 to 6.95 ns of
insertion against the 4.5 ns limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - R02
   * - Slices, cells after synthesis
     - 12, 102,428
   * - Die
     - 3015 x 2413 um, 7.28 mm2
   * - Placed utilization
     - 65.6%
   * - WNS / TNS at placement
     - -1.85 ns / -290 ns
   * - WNS after trial route
     - -3.79 ns
   * - Global route overflow
     - 151,246 (met1 92%, met2 89%)
   * - clk_evt insertion at ss
     - 5.75 to 6.95 ns

Unchecked here: the capture mode, and any hold figure. The RTL was a copy at
12 slices from before the slice count was set.

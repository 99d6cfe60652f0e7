R01 First synthesis and the slice count
=======================================

The first synthesis of the whole RTL at the planned 12 slices, through the
flow's synthesis step with the functional constraints of the time, gave
101,009 cells (99,533 without buffers and ties) and missed clk_evt by 5.9 ns.

The miss came from the constraints, not the logic. scan_clk reaches every
flop through the clock controllers' OR gate, and with no relation declared
between scan_clk (50 ns) and the functional clocks, synthesis timed launches
on one against captures on the other, which leaves windows of well under a
nanosecond. The worst path it named lay inside the orderer's fired queue,
which meets its clock when timed against clk_evt alone. Synthesis then gave
up on the clock and padded the netlist, so the count was too high to choose
the slice count from.

We added exclusive clock groups between scan_clk and each functional clock,
which is what the controllers' clock muxes make true, and counted again at
12 slices and at the slice count the first figure pointed to.

.. list-table::
   :header-rows: 1

   * - SLICES
     - Constraints
     - synth_cells
     - logic_cells
     - clk_evt at synthesis
   * - 12
     - functional, no scan_clk relation
     - 101,009
     - 99,533
     - missed by 5.9 ns
   * - 12
     - functional, scan_clk exclusive
     - 93,377
     - 91,818
     - missed by 0.05 ns
   * - 9
     - functional, scan_clk exclusive
     - 75,183
     - 74,170
     - missed by 0.05 ns

A slice with its eight channels and its share of the orderer costs about
6,060 cells, so 8 slices would give about 69,100 and 10 about 81,200. The
nearest to the planned 76,000 is 9 slices (75,183), so ``SLICES`` is 9: 72
channels and 11 SRAMs. A sweep with a plain three-clock constraint file
(no port budgets or derates) agreed: 74,011 cells at 9 and 79,017 at 10.

The orderer is the unit over its estimate. Its two 128-record queues and
the sorting network's pipeline take about 24,000 cells at 12 slices,
against the plan's 12,000. The queue depths follow from the design review
(DR-6 needs 120 fired records, R2-3 needs 96 cut records at 12 slices), so
the queues were not cut down to win back slices.

Unchecked here: these counts are before scan insertion, and the 0.05 ns
misses are synthesis estimates, judged again at placement.

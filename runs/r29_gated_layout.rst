R29 Layout of the gated design
==============================

R29 takes the gated RTL (commit f705594 with d9f32c4) through the whole flow
with the gates' own branch from the trunk's root, the copies of each gate for
every tile and group of at most 12 flops, and a first ECO round that measures
every tap on the extracted layout and moves delay cells ahead of it. Figures
are from the flow's final report and from our own clock measure at ss on the
extracted layout (all register and SRAM clock pins of clk_evt), and the
sign-off command ran on it twice: whole on a clean checkout of commit fc788a4
(``make signoff SIGNOFF_ARGS=--record``), and in part on the layout with the
ECO round's fix below. Every timing and power figure rests on the SRAM's
typical-only view and is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R26)
     - R29
   * - Setup at ss, sign-off
     - +0.192 ns
     - met in every mode (flow's final report +0.138 ns)
   * - Hold at ff, sign-off
     - +0.099 ns
     - -0.0002 ns on one scan path into a cut queue entry
   * - clk_evt insertion at ss
     - 4.406 ns
     - 4.706 ns (missed)
   * - clk_evt skew at ss
     - 0.485 ns
     - 0.597 ns
   * - Clock-pin slew at tt
     - under 150 ps
     - 2,419 pins over, up to 373 ps, on gate copies that drive 12 flops
       spread over up to 240 um
   * - Standard-cell area
     - 1,590,387 um2
     - 1,519,804 um2
   * - Gates
     - 6 (clock controllers)
     - 1,227 (260 clk_evt gates with 932 copies, 17 on clk_rx, 8 on
       clk_ring, and the spares)

The sign-off run passed lock, design, bench, structure, grid, antenna,
placement, crossings, equiv (final against synthesized netlist, copies
included), coverage, macros, corners, routing, exceptions, sdc, constrained,
mutants, gatesim and lvs. It failed these:

* parasitics: 1,965 nets below the gates' own taps have pins that the
  extracted wires do not reach (the capacitance at those pins is zero),
  though the router reported no violation. The first ECO round let the
  legalizer move neighbours of its new delay cells without routing them
  again, and it now locks every other cell, but the same nets stayed open, so
  that was not the cause. Not yet found.
* electrical: 136 pins over the 0.5 ns slew limit at ss, the worst at a
  delay cell on the gates' branch (0.735 ns) and at the clock pins of cut
  queue entries, on the same nets.
* clocks: the clock-pin slew at tt, as in the table.
* slack: hold at ff misses by 0.2 ps on one scan path.

The RTL-to-netlist proof, which CI runs on the last netlist of the flow,
found no partner for the 952 latches of the gate copies and gave no answer.

What follows from R29: the copies must be judged by their span as well as
their count, or be left to the tree builder where a group is spread; the
open nets below the gates' taps must be found before the next layout; and
the H-tree's own taps, with no gate below them and no delay cell to lose,
reach 4.54 ns once routed against 4.406 ns in release 1.1 (*R28 Clock trees
with gated banks*).

R29 Layout of the gated design
==============================

R29 takes the gated RTL through the whole flow with the layout of
*R28 Clock trees with gated banks*: the orderer's gates copied for every
trunk tile and group of at most 12 flops, the copies on a branch of their
own from the trunk's root, and a first ECO round that measures every tap on
the extracted layout and moves delay cells ahead of it. It was built twice.
R29a is commit fc788a4, with the gates on the elastic buffer's words, run
whole with ``make signoff`` from a clean checkout. R29b is commit 611028f,
with those words ungated again and the copies named with the escapes of
their hierarchical names, run in part (rtl, equiv, parasitics, electrical,
slack, clocks, power, ir). The clock figures are our own measure at ss on the
extracted layout, over all register and SRAM clock pins of clk_evt. Every
timing and power figure rests on the SRAM's typical-only view and is an
estimate. Neither layout closed, and the design went back to release 1.1's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R26)
     - R29a
     - R29b
   * - Power at tt on the sustained workload
     - 342.7 mW
     - not measured (below)
     - 282.8 mW
   * - Sequential, clock and macro power
     - 136.2, 72.1, 133.0 mW
     -
     - 83.1, 65.4, 133.0 mW
   * - Setup at ss, sign-off
     - +0.192 ns
     - met
     - -0.780 ns (register file readback)
   * - Hold at ff, sign-off
     - +0.099 ns
     - -0.006 ns on two scan paths
     - +0.106 ns
   * - clk_evt insertion and skew at ss
     - 4.406, 0.485 ns
     - 4.706, 0.591 ns
     - 4.837, 0.514 ns
   * - Clock-pin slew at tt, pins over 150 ps
     - none
     - 2,419 (up to 373 ps)
     - 7,587 (up to 412 ps)
   * - Slew at ss, pins over 0.5 ns
     - none
     - 133
     - 1,179
   * - Standard-cell area
     - 1,590,387 um2
     - 1,519,804 um2
     -
   * - Gate cells
     - 6 (clock controllers)
     - 1,227
     - 1,220 (3.7 mW)

Power fell by 60 mW, 17.5%, with the orderer's queue entries idle in all but
0.01% of the cycles: the registers' clock pins took 53 mW less and the clock
tree 7 mW less, and the 1,220 gates take 3.7 mW. Sign-off's power check reads
the gated clocks from the workload: a cut queue entry's gate has its CLK at
2.2e8 transitions a second and its GCLK at none.

R29a's whole run passed lock, design, bench, size, structure, grid, antenna,
placement, crossings, equiv (final against synthesized netlist, copies
included), coverage, macros, corners, routing, exceptions, sdc, constrained,
mutants, gatesim (all 24 runs, from random and all-ones starts), faults
(9 of 9, the gates' own among them), lvs and drc. It failed these:

* rtl: the elastic buffer's storage, written word by word from 16 gated
  processes, is read as a memory that the check cannot read. R29b ungated
  the words, and the check still fails on the orderer's queue storage,
  written from 128 gated processes in the same way. Each entry would need a
  register of its own in its generate block.
* parasitics: 1,965 nets below the gates' taps had pins that the extracted
  wires did not reach. The copies had been named without the escapes of
  their hierarchical names, so their pins could not be found. R29b names
  them with the escapes and passes.
* power and ir stopped for the same reason. R29b passes both.
* electrical, clocks: slews on the gates' branch and on gate copies whose
  12 flops lie up to 240 um apart. A group must be bounded by its span as
  well as by its count, or be left to the tree builder.
* slack: hold at ff, 0.006 ns on two scan paths into queue entries.

The RTL-to-netlist proof, which CI runs on the last netlist of the flow,
found no partner for the 952 latches of the gate copies and gave no answer,
also with copies of gates allowed. R29b's new synthesis placed the register
file's readback differently, and its setup miss and slews come from there.

The clock tree stays the blocker. The H-tree's own taps, with no gate below
them, came out at 4.49 to 4.65 ns once routed, where release 1.1's reached
4.406 ns, and the tap balance on the routed layout could only raise early
taps. The next attempt needs the H-tree's local trees bounded, so that no
tap drives sinks 770 um away, before the gates' branch is balanced against
them.

R35 Slew limits on the final routes, and a clk_evt spine along the channels
===========================================================================

R34 failed sign-off's electrical check on 184 data pins over the 0.5 ns slew
limit at ss, and its clk_evt insertion delay was 4.679 ns against the 4.5 ns
limit. These runs took R34's synthesis, floorplan and placement (copied from
its build, made at 8 threads) through the later stages at 4 threads, one
change at a time, each for a cause that the run before showed.

Slew
----

The worst nets of R34 ran 1,650 to 2,050 um between pins 580 to 650 um
apart, along the channel between the log SRAMs and the first SRAM row, whose
pins face each other there, and the global routes of R34 (its route guides)
already took these ways. The flow repairs slew and load on the first global
routes and repairs timing after that, and the incremental routes after each
repair led the nets round the crowded channel, where no repair looked at
them again. The ECO round's repair then found them on the routed layout,
but its round was undone: it cost 1.47 ns of setup slack at ss and left 26
antenna violations (R34's ECO log).

R35a repairs slew and load once more on the final global routes
(``flow/route_limits.tcl``), with 20% of each limit in hand, in two rounds,
then timing again. The global routes held 210 pins over a limit before the
first round, 48 before the second and 20 after it; the ECO round found 23
on the routed layout with its 15% in hand, mended all of them and kept its
round. Sign-off's electrical check then found no data pin over a limit, and
two clock pins: the inputs of the spine's last two inverters, 0.530 ns, at
the end of a spine net of 2,135 um.

The clk_evt tree
----------------

The spine ran as an L from the root at the south edge to the centre of the
sinks, west first and then north across the east log SRAM and an SRAM of the
first row, so the router led its second piece round them, through the gap
between the log SRAMs and the west column channel: 2,135 um of wire for 984
um between its pins. R35b lays the spine on the staircase from the root to
the centre with the fewest bends that crosses no macro and keeps 30 um off
their edges (``flow/cts.tcl``): north beside the root to the channel above
the log SRAMs, west to the column channel, north to the row channel and west
to the centre, 1,828 um in all, no longer than an L to the same point.

The tree builder's local trees drove 14 to 19 registers from a leaf, since
its leaves aim at 0.163 ns of slew at the registers, which it takes from the
libraries; a tap of 191 registers then needs three levels. R35d lets the
leaves aim at 0.25 ns, half the SDC's limit.

"Tree stage" is the latest register clock pin at ss with placement
parasitics after the tree and the tap balancing; "routed" is the same,
extracted with sign-off's rules after the ECO rounds
(``scripts/clock_path_split.tcl``).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Reason
     - Tree stage
     - Routed: controller, trunk, balancing, local, insertion
     - Skew, setup, hold
   * - R34 (tree again at 4 threads)
     - None
     - Baseline
     - 4.428 ns
     - 0.779, 2.773, 0.337, 0.790: 4.679 ns (R34)
     - 0.402 ns, +0.464 ns, +0.096 ns (R34)
   * - R35a
     - Slew and load repaired again on the final global routes
     - 184 data pins over the slew limit in R34
     - 4.428 ns
     - 0.771, 2.778, 0.337, 0.790: 4.675 ns
     - -, +0.271 ns, +0.095 ns
   * - R35b
     - R35a, and the spine along the channels
     - The spine's second piece routed round two SRAMs
     - 4.217 ns
     - 0.780, 2.542, 0.338, 0.782: 4.442 ns
     - 0.412 ns, +0.511 ns, +0.094 ns
   * - R35c
     - R35b, and the taps balanced to 0.1 ns under the latest mean
     - Taps behind a delay cell were the latest once routed
     - 4.151 ns
     - 0.779, 2.557, 0.340, 0.779: 4.456 ns
     - -, +0.359 ns, +0.106 ns
   * - R35d
     - R35b, and leaves aiming at 0.25 ns of slew
     - Local trees of three levels under taps of 191 registers
     - 4.137 ns
     - 0.766, 2.714, 0.338, 0.519: 4.337 ns
     - 0.459 ns, +0.403 ns, +0.076 ns
   * - R35h
     - R35b, and leaves aiming at 0.20 ns
     - R35d's edges broke sign-off's 150 ps at tt on 183 register clock
       pins (worst 0.154 ns)
     - -
     - 0.823, 2.509, 0.341, 0.682: 4.355 ns
     - 0.428 ns, +0.259 ns, +0.098 ns
   * - R35i
     - R35b, and leaves aiming at 0.22 ns
     - As R35h, with less margin
     - -
     - 0.771, 2.580, 0.336, 0.769: 4.456 ns
     - -, +0.432 ns, +0.097 ns
   * - R35e
     - R35b, and leaves aiming at 0.35 ns
     - Fewer levels still
     - 4.306 ns
     - Not routed: the latest pin is an SRAM alone under its tap, behind
       1.233 ns of delay cells
     -
   * - R35f, R35g
     - R35d with four and five H-tree levels
     - Fewer trunk stages, larger local trees
     - 4.336, 4.601 ns
     - Not routed: four levels left local trees of 1.147 ns, five levels
       put 1.014 ns of delay cells ahead of single SRAMs
     -

Setup and hold are the flow's own figures after the ECO rounds, at ss and ff
in the layout constraints. On R35b sign-off's electrical check found no pin
over a limit and its slack check passed (on R35a: setup +0.258 ns); R35c's balancing margin gained
nothing once routed, since the tap that was latest kept its delay cell, and
left the flow. R35d's local trees were the fastest, but sign-off's clock
check (``--only power,clocks,electrical`` on R35d) found its register clock
edges up to 0.154 ns at tt, over its 150 ps; the same run gave 334.2 mW at
tt on the workload, 61.3 mW of it in the clock network, against R34's 345.5
and 72.7 mW. R35h and R35i take the aim down again: at 0.20 ns the worst
register clock pin has 0.130 ns at tt and none is over 150 ps, at 0.22 ns 16
pins are over (the flow's own measure of the edges at tt, on the typical
extraction). The flow takes R35h's changes, each in a commit of its own:
the limits repaired on the final global routes, the spine along the
channels, and leaves aiming at 0.20 ns.

With them the trunk still spends 2.7 ns to the latest tap: the spine's three
stages take 1.2 ns to the centre of the sinks, and the H-tree's six levels
end in runs of 10 to 200 um where the channels squeeze its nodes together,
each still a stage of 0.1 to 0.2 ns. The latest taps are those with a delay
cell ahead of them: once routed they come 0.06 ns after the largest taps,
which have none (R35d). R35h misses the 4.0 ns of release 1.4 by 0.36 ns.

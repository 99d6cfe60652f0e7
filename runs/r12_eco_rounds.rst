R12 to R14 ECO rounds on the routed layout
==========================================

From R12 on the flow has an ECO stage between routing and the final
database, which repairs against wires extracted with sign-off's rules.
Three versions were tried on three layouts.

R12: plain repair, changed nets routed alone
--------------------------------------------

The first version repaired slew, setup and hold with repair_design and
repair_timing, legalized only the new and resized cells, and routed the
changed nets incrementally. On R12 (reset tree buffers held against repair)
it made the layout worse:

.. list-table::
   :header-rows: 1

   * - Layout constraints, ss
     - Before the ECO
     - After the ECO
   * - Worst setup
     - -0.602 ns
     - -1.092 ns
   * - Total negative slack
     - -18.2 ns
     - -40.5 ns

The new nets took long detours round the existing wires. The net from
rebuffer93313 to rebuffer86032, 640 um apart, had 2,560 um of wire, and a
buf_4 that the ECO had put on a 324 um stretch drove 2,163 um and took
1.33 ns. A trial with no layer adjustment was worse again (-1.165 ns).

R13: every signal net routed again
----------------------------------

Routing every net again after the repair removed the detours (-0.618 ns,
TNS -5.5 ns in a trial on R12's routing), and R13 ran two such rounds. It
also rerouted the clock nets, which the trees had been balanced on, and the
clk_evt tree came out at 4.963 ns of insertion and 0.615 ns of skew at the
slow corner (4.686 and 0.453 ns in R12). R13's worst slack in the layout
constraints, -0.575 ns with 470 failing endpoints, came from test_mode
through the reset bypass muxes to every reset pin, a path that sign-off
never times because every mode holds test_mode constant. The layout
constraints now give the test straps 50 ns (commit 0cedbcf). A setup margin
of 0.5 ns for the repair after the clock tree, also in R13, changed nothing,
because the repair was taken back as worse in full timing, and it was
removed again.

R14: the tools' routed repair
-----------------------------

The ECO rounds now call the place-and-route tool's own routed repair
through a hook in tools/. It extracts, repairs, routes what changed,
extracts again and keeps a round only if it gains. On R13's routing it took
the layout constraints from -1.092 ns to +0.104 ns at the slow corner in
three rounds. On R14's routing its one round was undone (-0.775 to -0.730
ns, but TNS -369 to -611 ns), because R14's reset tree was broken (see R15).

The rounds as they stand: setup at the slow corner and hold at the fast
corner in the layout constraints, then hold in the capture mode's own
constraints. The clock nets keep their wires.

R26 Release 1.1 build
=====================

R26 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit
a52b25a, with an empty build folder and an empty HOME, at 8 threads. That
commit returns the floorplan, placement and ECO settings to those of
release 1.0, after the slice arrangement of runs R21 to R25 missed the
clk_evt insertion limit, and keeps the tie-cell check, the growth split and
the records. The call rebuilt synthesis to GDS, ran the whole sign-off run,
the own checks, the views and their checks, check-cases and the density
report.

The flow repeated R20 exactly. The final timing of the flow, the cell area
(1,590,387 um2), the first 100,000 lines of the final DEF and every figure
that sign-off recorded are R20's, so runs/signoff.csv was written again
unchanged::

    PASS  electrical   28 of 28 items passed, 560 s
    PASS  slack        66 of 66 items passed, 572 s
    PASS  clocks       33 of 33 items passed, 980 s
    PASS  routing      6 of 6 items passed, 1360 s
    PASS  lvs          10 of 10 items passed, 1473 s
    PASS  drc          3 of 3 items passed, 2327 s
    N/A   record       27 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS balaton_evr: 30 passed; not applicable: frozen, rebuilt, levels, record

Every own check passed: clk_evt 4.406 ns of insertion and 0.485 ns of skew
at the slow corner, clk_rx 1.426 and 0.014 ns, hold buffers 0.09%, tie
cells clear of their neighbours, utilization 55.0% at the floorplan and
72.5% after routing, the scan flush through 16 chains, the at-speed pattern
in both fast domains and the four-state reset check. The six Liberty views
came within 11 ps of flat timing and the nine SDC files within 32 ps of the
sign-off report, and each own check and view check failed on its bad input,
the new tie-cell case among them.

CI ran ``bash .ci/run`` on another clean clone of a52b25a with an empty HOME
while R26 ran, and passed in 35 minutes.

The release commit is cbbffd0, which adds the records, the documents and
the open targets in signoff/pending to a52b25a. ``signoff run --release`` on
it, on R26's build, gave::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 38 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS balaton_evr: 31 passed; not applicable: frozen, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - R20 (release 1.0)
     - R26 (release 1.1)
   * - Cell area
     - 1,590,387 um2
     - 1,590,387 um2
   * - Setup and hold at sign-off
     - +0.192 ns, +0.099 ns
     - +0.192 ns, +0.099 ns
   * - Power at tt (estimate)
     - 342.7 mW
     - 342.7 mW
   * - Routed wire
     - 7.954 m
     - 7.954 m
   * - Densest 50 um bin
     - 91.4%
     - 91.4%

The targets of release 1.1 for area, power, wire and the densest bin stay
open in signoff/pending with the figures of R22, the best layout of the
slice arrangement, and review item R3-1 with them. Figures on paths through
the SRAMs and every power figure rest on the SRAM's typical-only view and
are estimates.

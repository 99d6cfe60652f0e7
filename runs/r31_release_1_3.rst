R31 Release 1.3 build
=====================

R31 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit
57ebf87, with an empty build folder and an empty HOME, at 8 threads. Commit
0cf4b29, which changes only the ECO configuration's fault entries and the
STATUS[7] runner in tests/bench.mk, was pulled into the clone while the
release part ran and before the ECO part started, so the ECO's sign-off ran
0cf4b29's configuration. The call rebuilt release 1.1 from synthesis to
GDS, ran its whole sign-off run, the own checks, the views and their checks,
check-cases and the density report, then built the patched copy, its
synthesis and the ECO, and ran the same for the ECO.

Release 1.1's layout came out as R26's: its final DEF equals R26's byte for
byte, and sign-off's figures equal runs/signoff.csv::

    PASS  electrical   28 of 28 items passed, 696 s
    PASS  slack        66 of 66 items passed, 742 s
    PASS  lvs          10 of 10 items passed, 1432 s
    PASS  drc          3 of 3 items passed, 2354 s
    SIGNOFF PASS balaton_evr: 30 passed; not applicable: frozen, rebuilt, levels, record

The ECO came out as R30b's, DEF and netlist byte for byte, and its
sign-off run passed every check::

    PASS  equiv        6 of 6 items passed, 270 s
    PASS  electrical   28 of 28 items passed, 535 s
    PASS  slack        66 of 66 items passed, 585 s
    PASS  lvs          10 of 10 items passed, 1398 s
    PASS  drc          3 of 3 items passed, 2236 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       7 of 7 items passed, 70 s
    SIGNOFF PASS balaton_evr-eco1: 31 passed; not applicable: rebuilt, levels, record

Every own check passed on both layouts in the same call, and gave the same
figures for both: clk_evt 4.406 ns of insertion and 0.485 ns of skew at the
slow corner (25,248 clock pins in release 1.1, 25,249 with the new
register), clk_rx 1.426 and 0.014 ns, hold buffers 0.09%, utilization
72.5% after routing, the scan flush through 16 chains (25,775 flops, and
25,776 in the ECO), the at-speed pattern in both fast domains, and the
four-state check, which reads STATUS as 00000040 after the resets. The six
Liberty views came within 11 ps of flat timing and the nine SDC files within
32 ps of their sign-off report, on each layout. Each own check and view
check failed on its bad input, on each layout. The density report gives the
densest 50 um bin at 91.4% in the orderer strip for both, and the mask XOR
listed mcon to met3 and, at the two new cells, the base layers as changed,
and failed on the release GDS with one inverter moved.

runs/signoff.csv came out as committed: release 1.1's rows unchanged, and
the ECO's rows those of R30b.

CI ran ``bash .ci/run`` on another clean clone of 0cf4b29 with an empty
HOME while R31 ran, and passed in 34.5 minutes. Its ``make ci-eco`` built
the ECO on the database that CI routed, with no router violation, and
proved the ECO netlist equal to the patched RTL; CI's release and ECO DEFs
equal R31's byte for byte.

``signoff run --release`` on the build of commit 96a5ef4, whose release 1.1
layout and ECO equal R31's byte for byte, gave SIGNOFF PASS with nothing
open on both configurations. The release commit e420acb adds only records
and README text to 96a5ef4. The ECO's::

    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       7 of 7 items passed, 83 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS balaton_evr-eco1: 32 passed; not applicable: rebuilt, levels

and release 1.1's::

    PASS  drc          3 of 3 items passed, 2303 s
    PASS  faults       1 of 1 items passed, 46 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS balaton_evr: 31 passed; not applicable: frozen, rebuilt, levels

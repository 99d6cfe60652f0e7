R19 and R20 Release builds
==========================

Both runs are ``make signoff`` from a clean clone with an empty build folder
and an empty HOME, 8 threads, as the release must be built: synthesis to GDS
with the spare cells and the ECO rounds, the whole sign-off run with
``--record``, the own checks, the view checks, check-cases and the density
report.

R19 (commit a33f1d1) raised both hold rounds to 0.10 ns to win back R15's
hold margin. It reproduced R18 up to the ECO rounds bit for bit, and the
hold rounds reached +0.104 ns in the flow's extraction. Sign-off then
failed one check::

    FAIL  electrical   22 of 28 items passed
      fail slew/func/ss_100C_1v60: 2 pins over; worst u_decoder.crc_q[14]/SCD
           0.9204 ns (at most 0.5), scan_in_buffer_0/X 0.9202 ns

The hold round of the layout constraints, which works at the fast corner
alone, had mended a scan_in[0] hold path by downsizing the chain's port
buffer from buf_4 to buf_1 on its 1 mm wire, and the slow corner's slew
limit is not visible there. The rounds now carry their own margins: 0.25 ns
for setup, 0.05 ns for the layout hold round (which left +0.099 ns at
sign-off on R18) and 0.10 ns for the capture round, which is the one that
needed it. R19's other checks all passed, LVS and routing among them with
the spare cells in, and the kit's DRC deck found no marker.

R20 (commit 8f35d90) is the release build.

Up to the hold rounds it is R19 bit for bit. The capture round reached
+0.104 ns, and the layout hold round, at 0.05 ns, left the scan_in[0]
buffer at buf_4. The whole sign-off run, 8 jobs, recorded its figures in
runs/signoff.csv and gave::

    PASS  electrical   28 of 28 items passed, 505 s
    PASS  slack        66 of 66 items passed, 578 s
    PASS  clocks       33 of 33 items passed, 1038 s
    PASS  routing      6 of 6 items passed, 1456 s
    PASS  lvs          10 of 10 items passed, 1675 s
    PASS  drc          3 of 3 items passed, 2635 s
    N/A   record       27 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS balaton_evr: 30 passed; not applicable: frozen, rebuilt, levels, record

The same call then passed every own check (clock insertion and skew at the
three corners in the three modes, hold-buffer area, utilization at the
floorplan and after routing, the scan flush, the at-speed pattern in both
fast domains, the four-state reset check), built the views and passed their
checks (LEF, the six Liberty views within 11 ps of flat timing, the nine
SDC files within 32 ps of the sign-off report), saw every own check and
view check fail on its bad input, and wrote the growth table and density
map. The structure check needed no entry for the spare cells: their open
outputs and tied inputs are not faults, and the spare flops are clocked.
LVS passed with them in.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R15 (commit 8a09c2c)
     - R20 (commit 8f35d90)
   * - Cells after synthesis
     - 79,185
     - 79,185
   * - Die area
     - 6,802,959 um2
     - 6,802,959 um2
   * - Cell area (sign-off)
     - 1,571,380 um2
     - 1,590,387 um2, of it 14,335 um2 of spare cells
   * - Utilization of the open area after routing
     - 71.6%
     - 72.5%
   * - Setup at ss, every mode
     - +0.074 ns
     - +0.192 ns
   * - Hold, worst mode and corner
     - +0.078 ns (capture, ff)
     - +0.099 ns (func and capture, ff)
   * - Recovery at ss
     - met
     - +1.525 ns (func)
   * - clk_evt insertion and skew at ss
     - 4.451 ns, 0.560 ns
     - 4.406 ns, 0.485 ns
   * - clk_rx insertion and skew at ss
     - 1.441 ns, 0.019 ns
     - 1.426 ns, 0.014 ns
   * - Hold buffers
     - 0.11%
     - 0.09%
   * - Power at tt on the workload (estimate)
     - 342.4 mW
     - 342.7 mW
   * - Static IR drop (estimate)
     - 0.06%
     - 0.06%
   * - Wire length
     - 7.91 m
     - 7.95 m
   * - Router and deck violations
     - 0, 0
     - 0, 0
   * - Mutants (all, control)
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Spare cells
     - none
     - 2,319 cells in 209 groups

Not run
-------

Nothing of ``make signoff`` was skipped.

Release run
-----------

The release commit 422aeee adds the figures that R20 recorded, the records
and documents, and a mended floorplan check for CI. It keeps the design,
constraints and flow of 8f35d90, so ``signoff run --release`` ran on R20's
build in the same clean clone, 8 jobs, and gave::

    PASS  mutants      2 of 2 items passed, 1062 s
    PASS  lvs          10 of 10 items passed, 1548 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS balaton_evr: 31 passed; not applicable: frozen, rebuilt, levels

The release bars leave out the test-mode bench run, so mutants read 28 of 30
and 19 of 20 there (survivors: the ring clock mux's test_mode input and the
clk_rx controller's scan_en synchronizer, each caught by that run), and
coverage 99.7% of lines and 99.4% of branches (the clk_rx controller's
capture window). Every other figure but the simulation time equals R20's,
and the record check found all 29 within 2% of runs/signoff.csv.

CI, run as on a landing from a clean clone of 422aeee with an empty HOME,
passed in 36 minutes while the release run shared the machine. An earlier
CI run on 8f35d90 had failed at the planted-fault case of the floorplan
check: the utilization item, which now measures the open area by query,
stopped on the SRAM that the case turns over, so the other items never ran.
The item now fails alone and the others run.

R30 Release 1.3: STATUS[7] as an ECO on release 1.1
====================================================

R30 makes STATUS[7], permit down in shot, on release 1.1's routed layout
(R26) with ``make eco``, and signs it off with ``signoff/balaton_evr_eco1.toml``.
The logic is 15 gates and 6 buffers that come from the south band's spare
cells (``eco/release_1_3.patch`` gives the RTL, *BALATON-EVR specification*,
section Release 1.3, the method). Two runs decided the form of the change.

R30a: a spare flop for the register
-----------------------------------

``make eco ECO1_FLOP=spare ECO1_DIR=build/eco1_spare`` takes the south band's
spare flop nearest to the readback for the register, with a spare mux at its
D pin for the scan chain and a spare buffer on its output. That flop is
spare_south_005_dfrtp_0 at (884, 1995) um, in the channel band, 2.35 mm from
the register file: the south band's middle group in name order fell on the
interlock's decision registers there. The change routed with no violation,
but the register's own loop crosses the die twice::

    Startpoint: u_regfile.permit_down$_DFFE_PP0P_
      0.381    5.119    3.929    8.313 ^ u_regfile.permit_down$_DFFE_PP0P_/Q (sky130_fd_sc_hd__dfrtp_1)
      0.086    0.679    2.604   10.917 ^ spare_south_007_buf_0/X (sky130_fd_sc_hd__buf_2)
      ...
      0.366    2.926    2.062   14.578 ^ spare_south_007_mux2_0/X (sky130_fd_sc_hd__mux2_2)
               3.159    0.670   15.248 ^ u_regfile.permit_down$_DFFE_PP0P_/D (sky130_fd_sc_hd__dfrtp_1)
                                -2.858   slack (VIOLATED)

    max slew
    spare_south_007_buf_0/A                 0.50    5.32   -4.82 (VIOLATED)
    u_regfile.permit_down$_DFFE_PP0P_/Q     0.50    5.12   -4.62 (VIOLATED)
    max capacitance
    u_regfile.permit_down$_DFFE_PP0P_/Q     0.11    0.38   -0.27 (VIOLATED)

The close-up shows R30a's 55 changed nets: the register's nets climb the
channel east of SRAM column 0 from the register file (bottom left) to the
band (top right).

.. image:: r30a_spare_nets.png
   :width: 240

The missing cell is a clk_evt flop within about 300 um of the register
file's readback at (226, 273) um. The nets to the band are about 2,300 um
long and would need five repeaters each to meet the 0.5 ns slew limit, and
no spare lies between y = 470 and 1,960 um. The register is therefore a new
sdfrtp_2 in free sites beside the readback, and *BALATON-EVR specification*,
section Spare cells, gives the correction of the spare plan for the next
layout.

On the way to R30b, each gate first took the nearest free spare of its
kind. That crowded the two groups beside the register file (south 004 and
009) and left nor2_2 gates driving up to 300 um, with up to 1.37 ns of slew.
The gates are now placed together by annealing on the net lengths weighted
by their drivers, with a buffer after each weak gate on a long net. The
old data of csr_read[7] comes from an o22ai_1, whose nearest spare mux
stood 50 um away and gave it 0.54 ns of slew, so the read mux is a second
new cell, 7 um from it.

R30b: the ECO of release 1.3
----------------------------

``make eco`` on R26's final database (``ECO1_FLOP=new``):

.. list-table::
   :header-rows: 1

   * - Figure
     - R30b
   * - Spare gates used
     - 21 (south groups 000, 001, 002, 004, 009)
   * - New cells
     - u_regfile.permit_down$_DFFE_PP0P_ (sdfrtp_2) at (213.0, 337.3) um,
       eco_status_read_mux (mux2_2) at (219.0, 261.1) um
   * - Fill
     - 6 fill cells taken out, 4 put back
   * - Nets routed
     - 49 (23 new, 19 that only gained a pin, 7 that lost one)
   * - Router violations
     - 0
   * - Worst ECO net slew (ss)
     - 0.432 ns (u_regfile.permit_down, 234 um)
   * - Setup slack into the register (ss, layout constraints)
     - +4.832 ns
   * - Final timing of the flow (slow, fast)
     - setup +0.224 ns, hold +0.102 ns, as R26

``signoff run signoff/balaton_evr_eco1.toml --record`` on that layout
(commit a20733d's ECO) passed 30 checks and failed one::

    PASS  equiv        6 of 6 items passed, 312 s
    PASS  frozen       11 of 11 items passed, 692 s
    PASS  gatesim      24 of 24 items passed, 726 s
    PASS  power        6 of 6 items passed, 739 s
    PASS  routing      6 of 6 items passed, 1491 s
    PASS  lvs          10 of 10 items passed, 1735 s
    PASS  goals        10 of 10 items passed, 0 s
    FAIL  faults       1 of 2 items passed, 68 s
            fail status_no_arm_clear: no item of bench went from pass to fail
    SIGNOFF FAIL balaton_evr-eco1 (not signed off): 30 passed; failed: faults

Sign-off's bench check runs the design's own testbench alone, and the
STATUS[7] testbench is an extra bench, which counts only for coverage and
mutants. The fault entries now run that testbench themselves through
``make -f tests/bench.mk status_permit``, and five more entries plant
mutants of the new logic, since none of sign-off's drawn mutants fell in
it. ``--only faults`` then passed 7 of 7. Every own check passed on the ECO
layout: clk_evt 4.406 ns of insertion and 0.485 ns of skew at ss, clk_rx
1.426 and 0.014 ns, as R26, hold buffers 0.09%, utilization 72.5% after
routing, the scan flush through 16 chains (25,776 flops), the at-speed
pattern of both fast domains, and the four-state check, which now also
reads STATUS over the ring (00000040 after the resets, no unknown bit).
``make gds-xor`` listed the masks of the change (*Integrating BALATON-EVR*,
section Release 1.3) and failed on the copy with one inverter moved.

.. list-table::
   :header-rows: 1

   * - Figure
     - R26 (release 1.1)
     - R30b (release 1.3)
   * - Setup, hold at sign-off
     - +0.192 ns, +0.099 ns
     - +0.193 ns, +0.099 ns
   * - Power at tt (estimate)
     - 342.668 mW
     - 342.678 mW
   * - clk_evt insertion, skew at ss
     - 4.406 ns, 0.485 ns
     - 4.406 ns, 0.485 ns
   * - Cell area
     - 1,590,387 um2
     - 1,590,430 um2
   * - Routed wire
     - 7.954 m
     - 7.956 m
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

The register is spliced into a clk_evt chain between
u_orderer.log_count_q[6] and gen_slice[2].u_slice.window_count[17].

The close-up shows the 49 changed nets (green) over the south band, with
the permit synchronizers and groups 000 to 002 at the bottom and the
register file with groups 004 and 009 above them:

.. image:: r30_eco_nets.png

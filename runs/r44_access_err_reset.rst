R44 Sign-off with the ACCESS_ERR reset test
===========================================

R44 is ``make signoff`` from a clean clone of commit c19e9ba with an empty
build folder and an empty HOME, at 8 threads, in 79.1 minutes. c19e9ba
changes only the tests on top of release 1.7: the access race testbench
reads ACCESS_ERR after every evt_rst_n of its ring read sweep, and
tests/faults/access_refused_reset.patch is a fifteenth fault. The RTL,
constraints and flow are release 1.7's, and the layout came out as R43's.
R44 ran without ``--record``, so sign-off's record check compared its
figures with runs/signoff.csv (R43's).

The test
--------

The pulse register in front of the ACCESS_ERR counter (access_refused_q in
the register file) holds a refusal for one clk_evt cycle before the counter
adds it. Without its reset, a refusal in the cycle before evt_rst_n is held
through the reset and counted after it, and every test passed so.

The ring read sweep across evt_rst_n (evt_rst_n falling 0 to 977 ns after
the request's first byte, in steps of 4.5 ns) now also reads address
0x000F, which is not listed and which the register file refuses, and after
every read of the sweep reads ACCESS_ERR once the node takes accesses
again. ACCESS_ERR must read 0, except after a refused read whose last byte
arrives after evt_rst_n rose and which the node passes on (answered later
than the node's own refusal after 2 clk_ring cycles): that one the register
file refuses after the reset, and it counts once. An undisturbed refused
read first shows the count reaching 1.

.. list-table::
   :header-rows: 1

   * - RTL
     - Seed 1
     - Seed 2
   * - Release 1.7
     - 651 reads, 0 wrong; 13 refused reads counted after the reset
     - 651 reads, 0 wrong; 13 refused reads counted after the reset
   * - With the fault patch
     - ACCESS_ERR 1 after the reset at 356.2 and 360.7 ns (2 wrong)
     - ACCESS_ERR 1 after the reset at 3 offsets, 358.9 to 367.9 ns

These are the simulator's runs of ``make -f tests/bench.mk access_race``.
Under sign-off's mutant builds (Verilator, the RTL as Yosys reads it) the
testbench passes on release 1.7's RTL (seed 1: 12 refused reads counted
after the reset, 0 wrong), and on the patched RTL sign-off's mutant check
fails before drawing a mutant, since seed 1 of the testbench fails with no
mutant on (ACCESS_ERR 1 after the reset at 361.8 ns). ``make test`` runs
that check, so CI fails on the fault.

Sign-off
--------

::

  PASS  mutants      2 of 2 items passed, 1037 s
  PASS  lvs          10 of 10 items passed, 1679 s
  PASS  drc          3 of 3 items passed, 2807 s
  PASS  faults       15 of 15 items passed, 161 s
  PASS  record       29 of 29 items passed, 0 s
  SIGNOFF PASS balaton_evr: 31 passed; not applicable: frozen, rebuilt, levels

Every check passed, as in R43, with faults 15 of 15 and the record check
comparing all 29 figures with R43's. The main figures equal R43's: setup
+0.037 ns at ss, hold +0.105 ns at ff, clk_evt insertion 4.234 ns at ss
with 0.427 ns of skew, cell area 1,571,081 um2, routed wire 7.528 m by
sign-off's count and 7.532 m by the own check, power 338.4 mW of which the
clock network 65.7 mW (power rests on the SRAM's typical-only view and is
an estimate). The own checks gave R43's lines, and ``make signoff`` exited
1 on the spare pins alone (285 of 7,886 covered).

CI (``bash .ci/run``, empty HOME) passed in 41.4 minutes on a clean clone
of e63f838, which adds this record and README text to c19e9ba. The
machine ran slower than R43's: R44 took 79.1 minutes for the layout that
R43 made in 54.8, and sign-off's DRC check 2,807 s against R43's 1,927 s.

Found beside it and not mended
------------------------------

The same one-line change (the reset line removed) on each of the other
four pulse registers in front of the event counters passes every top-level
run, the buffer fill, STATUS[7], access race, reset and mode change
testbenches (``make -f tests/bench.mk bench``, 27 runs, on c19e9ba):

* link_up_q: every evt_rst_n with the link up then counts a fall of the
  link. A probe of the access race testbench that reads LINK_STATUS after
  each of its 27 evt_rst_n read 0x00010000 each time, against 0x00000000
  on release 1.7's RTL. No test reads LINK_STATUS or EB_STATUS after an
  evt_rst_n.
* message_error_q, eb_restart_q and comma_loss_q: a message error, a buffer
  restart or a fall of the link in the clk_evt cycle before evt_rst_n would
  be counted after the reset. No test places one of these events there.

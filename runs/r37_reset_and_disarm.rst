R37 Four RTL mends at a DISARM race and at reset assertion
==========================================================

Four faults of release 1.4's RTL each have an input that shows them. This
record gives what the new tests saw on the RTL before
the mends (commit a1a00d5) and after them, and the layout runs of the
mended RTL.

The faults and their tests
--------------------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Test
     - a1a00d5
     - Mended RTL
   * - DISARM answered as taken while a start event opens the window
     - access_race_tb, k = 2 to 14 clk_evt cycles from the DISARM's last
       byte to W0, two clk_ring phases a seed
     - fails at k = 8 alone (W0 on the eighth clk_evt edge after the DISARM's
       last byte):
       no error bit, STATUS 0000006E, a pulse at W0 + 4
     - k = 2 to 8 refused with the error bit and the shot runs, k = 9 to
       14 taken with no window
   * - A read answered good with data 0 after evt_rst_n
     - access_race_tb, 434 reads of ID and an ENTRY word a seed, evt_rst_n
       swept in 4.5 ns steps
     - 42 and 40 reads wrong (seeds 1 and 2), reset 455 to 545 ns after
       the first byte
     - none wrong: 258 good answers, 176 with the error bit and data 0
   * - A slice or log SRAM written at another address at a reset
     - reset_skew_tb, the reset 0.1 ns before the write edge at the
       address, data and write registers and 0.1 ns after it at the enable
     - 14 of 40 ENTRY trials (ENTRY[0][0] reads 0000BBBB) and 9 of 13 log
       trials wrong
     - none wrong
   * - An elastic buffer word stored at another position at a clk_rx reset
     - ebuf_skew_tb, D = 4, 8 and 11, 16 write positions, six early sets
     - 18 of 288 trials deliver a wrong word (at D = 8, 6204, 6205, 6215);
       with the storage compared as well, every position but 0 of the
       count's sets is wrong
     - none wrong

Each reset test finds out in the simulation how each register answers its
reset (at once, at the next edge or not at all) and gives it the reset at
its own time, so the same test runs on both RTLs. Undone one at a time in
tests/faults, each mend makes its testbench fail; sign-off's faults check
runs the six patches. The decoder's output word cleared at once is seen
only by the storage check: a word cleared at its own position lies D
words ahead of the read side, which stops within three cycles.

What the tests leave out: only SLICES = 9 runs; DISARM against a
shot-window message in the same cycle has no test of its own; the
zero-delay simulation has no metastability, so the clk_ring phase moves
absolute times but not which k fails; every skewed ENTRY write came back
with the error bit, so a skewed write answered good is not seen; each reset
trial uses one skew (0.1 ns either side) at one edge; the buffer test sends
data words outside messages only; the orderer's queue storage, which is
always written before it is read, has no test. The reset testbenches reach
registers by name and so run from ``make test`` and tests/bench.mk, not as
sign-off's extra benches, whose mutant builds rename them.

The access rules were checked for a state that changes between the
register file's check and the action. Only DISARM had one: the start event
can move armed to open in the issue cycle. ARM, ENTRY and LOG are allowed
only in idle or closed, which no stream word leaves, and a CHAN write
granted in armed reaches its slice two cycles before the first decision of
a window that opens meanwhile.

Layout runs
-----------

Each run is ``make ci-route`` at 8 threads on the mended RTL: synthesis to
the final layout, the equivalence proof and sign-off's placement, macros,
grid, routing and slack checks. Every netlist was proved equal to the RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup at ss
     - Reset recovery at ss (func; test modes from the pin)
     - Cause and next step
   * - R37a
     - Release 1.4's flow
     - +0.307 ns
     - -0.636 ns; -1.104 ns
     - The south-west hub of the clk_evt reset drove its top buffers on
       one net, which repair buffered as a chain through 12 cells past
       all of them: 4.66 ns from the hub to the far buffer
   * - R37b
     - A repeater chain from each hub to each top buffer
     - -2.844 ns on three port 1 read registers of slice 2
     - +0.906 ns; -0.108 ns
     - The read register sits under its SRAM and its net ran round the
       east log SRAM in the crowded channel above the log SRAMs; a reset
       tree buffer was legalized under that SRAM, 470 um from its parent
   * - R37c
     - Port 1 read registers put above their pins, reset tree buffers
       beside the SRAMs
     - -1.050 ns, port 1 read register to the slice's read index
     - +0.468 ns; -0.350 ns
     - The slice logic lies south of the SRAMs, so the register's
       full-cycle path crosses the SRAM; the placer's choice is kept for
       these registers
   * - R37d
     - R37c without the port 1 placement (the flow of commit afac37b)
     - +0.113 ns
     - +1.357 ns; +0.131 ns
     - Slack 66 of 66 passed. Electrical failed on two pins of one net,
       0.517 and 0.511 ns against 0.5 ns at ss, which the ECO's setup round
       read at 0.457 ns and so left alone
   * - R37e
     - R37d with the ECO's slew margin at 25% in place of 15%
     - as R37d
     - as R37d
     - No change: the margin acts only on nets already over the limit
   * - R37f
     - R37d with the slow ECO rounds judging slew against 0.435 ns
     - +0.119 ns
     - +1.332 ns; +0.140 ns
     - The setup round mended 189 pins to none at 0.435 ns. Electrical 28
       of 28 and slack 66 of 66 passed (hold +0.100 ns at ff). This is the
       flow of release 1.5 (commit 6ca536b)

BALATON-EVR design review
=========================

The plan was reviewed before any design work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each finding below was shown with a failing case, and the plan was
fixed before the RTL was written. A second review of the plan, done the same
way, added the findings R2-1 to R2-4. The plan then changed: the slice count
fell to 9, the floorplan moved to the alternative arrangement and ring frames
are forwarded after two cycles. A third review of the changed plan added R3-1
to R3-5. A fourth review looked at the arrangement tried for release 1.1,
which holds each slice's prefetch logic at its SRAM, and added R4-1 to
R4-5. That arrangement was not adopted, and the fixes of R4-1 to R4-3 stand
in its flow (commit a1f0e3f). A fifth review looked at the clock gating plan
of release 1.2 before its RTL was written and added R5-1 to R5-6, the
building of it added R5-7 and R5-8, and a review of the changed plan added
R5-9 and R5-10. The gating was not adopted, since its layout did not close,
and its fixes stand in the gated RTL and flow of commits f705594 to 611028f,
where the runs in the last column were made. A sixth review worked cases
through the plan of the release 1.3 ECO (STATUS[7], permit down in shot)
before the ECO was written and added R6-1 to R6-7. A seventh review worked
cases through the region tree planned for release 1.4 (the specification's
section on the clk_evt tree) and added R7-1 to R7-13. Release 1.4 kept
release 1.1's H-tree, with its spine along the channels and faster leaves,
since the region tree's joined nodes fail the equivalence proof, so those
fixes stand in the region tree of commit 8be7b99 and in its runs. Of them,
R7-6, R7-7, R7-9, R7-10 and R7-13 hold for release 1.4's tree as well, and
the checks they name pass on it (run R36); R7-2 to R7-5, R7-8 and R7-12 are
fixes of the region tree alone. An eighth review worked cases through the
synchronized test_mode of release 1.6 and the specification's text on mode
changes, with a simulation of each case it reports, and added R8-1 to R8-5. The test or run in the last column is the one that
shows the fix.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Width 5, zero trim, entries at 1000 and 1002 on one channel. The pin
       is high from 1004 to 1008 when the second fire arrives at 1006, so the
       pin shows one pulse and the log two
     - serious
     - The slice decides overlap at M+1 against the previous accepted pulse
       with one idle cycle after it, and the record marks the channel as
       suppressed for overlap
     - Bench run ``test=overlap``: several widths and trims, every pin edge
       checked against the log
   * - DR-2
     - Coarse 15, fine 20, vernier 50 gives code 6 with a carry, so the pulse
       needs 16 cycles, and a 4-bit delay fires 145 ns early
     - serious
     - The delay line has 17 positions (0 to 16). The reaction time includes
       the carry cycle
     - Bench run ``test=carry``: coarse 15 with vernier plus fine trim of 64
       and above, pin cycle exact
   * - DR-3
     - Coarse 15, permit falls at 1000, entry decided at 1001 with the
       permit still seen high. The pulse leaves 17 cycles after the fall and
       is logged as fired
     - serious
     - The output register checks the permit in the pulse's first cycle,
       cuts the pulse and reports it. The orderer logs a cut record
     - Bench run ``test=permit``: each permit dropped during the coarse
       delay of pending pulses, pins and log compared
   * - DR-4
     - A PLL pull-in slips the elastic buffer by 2.2 words and the fill
       settles at 6 or 10, moving every trigger by about 18 ns. A clk_rx
       reset alone replays 11 stale words
     - serious
     - The depth D from link-up is kept. The buffer restarts to the same D
       when the fill leaves D plus or minus one, on a lock drop and on a
       clk_rx reset or link loss. The read side reads nothing while the
       write side is in reset
     - Bench run ``test=relock``: clk_evt slip, lock drop and clk_rx reset
       mid-shot, event-to-window latency equal before and after
   * - DR-5
     - Both controllers pulse after one scan_en fall. A clk_rx pulse
       launches the write pointer and clk_evt captures it at an unknown
       phase
     - serious
     - test_domain selects the one domain that captures
     - Controller unit bench in every test_domain setting, and the bench run
       ``test=modes`` (the domain not selected gets no pulse). The at-speed
       pattern simulation on the final netlist is not written yet
   * - DR-6
     - All slices fire in each of the last 10 window cycles. The last of 120
       records is written about 110 cycles after the window, so an early
       readback sees a rising count
     - serious
     - The shot closes only when the orderer reports its pipeline and queues
       empty, and readback follows the closed state
     - Bench run ``test=last_burst``: a full burst in the last cycles and an
       immediate readback
   * - DR-7
     - 0.80 mm2 of cells at 55% gives a core of about 2719 by 2175 um, and
       the first drawing needed 2766 um of width before halos
     - serious
     - Utilization is cell area over the placeable core. The outline comes
       from the measured area, and the floorplan adds up at that outline
     - The floorplan check on the trial placement and the trial global
       route's congestion map (R02 to R08). The outline grew to 6.80 mm2 for
       the wire channels, with the reason in the specification
   * - DR-8
     - Controller 1.4 to 1.6 ns, local tree 1.7 to 2.4 ns and trunk 2.05 ns
       make about 5.2 ns of clk_evt insertion against 4.5 ns
     - serious
     - One gate and one OR in the controller, a scripted trunk and one
       local buffer level
     - The trunk-only clock run (R07: 5.69 ns) and the insertion and skew
       check on the routed layouts (R09: 4.66 ns, R10: 4.58 ns, R15:
       4.451 ns at ss, met)
   * - DR-9
     - SRAMs flush with the west edge put ring write ports on the boundary,
       and the rotated log SRAMs flush east put 40 pins on the edge
     - serious
     - No SRAM pin faces a die edge or the keep-out without a channel of at
       least 20 um, and each orientation faces both ports to their logic
     - The floorplan check's macro rules and the trial global route
   * - DR-10
     - At R90 the SRAM's met4 supply strips run parallel to met5, so a
       stock strap lands on a strip only by chance
     - serious
     - Each rotated SRAM gets a macro grid with a met5 strap centred on each
       supply strip
     - In the second arrangement no SRAM stands at R90 (the log SRAMs are at
       R180), so no macro grid is needed. The grid check of the full
       sign-off passes (R09)
   * - DR-11
     - In shift the scan port registers sit on three trees at about 4.5,
       2.5 and 1.4 ns, against 1 ns about the mean
     - serious
     - Delay cells on the scan_clk branches into the clk_rx and clk_ring
       trees bring them to the clk_evt arrival
     - The clocks check of the sign-off runs in shift mode, passed in R10

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - The only late entry has offset 2^18 - 1 and coarse trim 15. The
       orderer is empty one cycle later while the entry sits in the fire
       register, and the pulse reaches the pin only at M+19 or M+20. A permit
       falling at M+12 cuts it after the shot has closed, so the log shows a
       trigger that never left
     - serious
     - The shot stays open for a drain of 32 cycles after the window, which
       covers the decision, the longest channel delay and the cut report, and
       only then waits for the orderer to be empty
     - Bench run ``test=last_burst``: the late entry with coarse 15 and the
       permit falling at M+12, cut record in the log before closed
   * - R2-2
     - The capture window followed the synchronized fall of scan_en after
       two cycles, while a scan_en branch of 25 ns meets every constraint. Its
       flops can still shift when the launch edge arrives
     - serious
     - The controller waits 8 fast cycles (72.7 ns) after the synchronized
       fall before the two pulses, and the layout constraints time scan_en to
       every flop and clock-gate test pin within 30 ns
     - Controller unit bench (the wait is measured) and the
       timing of scan_en in layout
   * - R2-3
     - Twelve slices fire a mask-FF entry in one cycle, all channels on one
       class at coarse 15, and the permit falls: 96 pulses are cut, but the
       orderer takes one record per slice and cycle, so cut reports are lost
       while the log says the triggers fired
     - serious
     - Cuts of one slice in one cycle merge into one record with a channel
       mask, and cut records have their own orderer input and a queue of 128
       records, above the 96 that one burst can cause
     - Bench run ``test=permit``: the 96-cut burst with one trim and with
       eight different trims
   * - R2-4
     - A ring reset during a write clears the held address and data bit by
       bit while clk_evt still sees the request, so another channel's
       configuration can be written
     - serious
     - The handshake's address, data and command registers have no reset
       and reload only when the handshake is idle. The acknowledge
       synchronizer on the ring side has no reset, and ring_rst_n lasts at
       least 4 clk_ring cycles
     - Bench run ``test=resets``: a ring reset while a write is in
       clk_evt, every CHAN read back afterwards

Third review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - With the slice logic in the north channel band, 0.88 mm2 of slice
       cells (1.07 mm2 placed) go into a band of about 360 by 2915 um, 84 to
       100% dense, while the orderer strip stays at about 27%
     - serious
     - Not fixed. Holding each slice's prefetch logic in a region over its
       SRAM and its port 0 capture under it (runs R21 to R25) took the
       repair on the read data from 7,481 um2 to nothing and the slice's own
       repair from 40,805 to 36,037 um2, but the clk_evt trunk then missed
       the 4.5 ns insertion limit by 0.39 to 0.67 ns, so release 1.1 keeps
       the arrangement of release 1.0
     - Trial placement and global route, run R08, and the density map and
       growth breakdown of runs R15 to R20. With 9 slices the band is at
       72.9% after routing, half a point above the block, with no 50 um bin
       over 90%. In release 1.0 seven slices sit in the band, 620 to 1,530
       um from their read ports (*R20 Growth by path class*), and the
       finding costs 7,481 um2 of repair on the read data
   * - R3-2
     - An entry at 2^18 - 1 with coarse 15, a carry and width 255 keeps its
       pin high until 2^18 + 274, while the 32-cycle drain closed the shot at
       2^18 + 33. A CHAN write in closed met a live pulse, and the next shot's
       overlap check could suppress its first entries
     - serious
     - The drain is 320 cycles, which covers the latest pulse's whole width
       and its cut report
     - Bench runs ``test=overlap`` and ``test=order`` (closing time)
   * - R3-3
     - All channels of a slice at coarse 15 and width 1 firing every cycle on
       alternating halves: one permit fall cuts pulses of 19 or 20 match
       cycles per slice, 180 cut records, and the queue of 128 peaks at 152
     - serious
     - Not fixed. A queue of 256 records cost 6,700 cells and took the
       outline to 7.12 mm2, over the 7 mm2 limit, so the queue stays at 128
       and the specification states the bound and that LOG_DROP counts the
       drops of the worst case
     - Open as a stated bound. Bench run ``test=permit`` checks 72 cut
       records from one fall with no drop. Bench run ``test=cut_burst``
       drives the worst case and finds 171 cut records (19 match cycles per
       slice, not 20): 145 logged and 26 dropped, with 53 fired records of
       the cut pulses dropped too, every drop counted in LOG_DROP
   * - R3-4
     - At D = 12 the read side runs with a seen fill of 13, and the write
       pointer it sees lags by up to three words, so the real fill reaches 16
       and the writer overwrites the word being read
     - moderate
     - EB_CFG accepts 4 to 11, with the derivation in the specification
     - Bench runs ``test=ring`` (12 refused) and ``test=relock`` (D = 11)
   * - R3-5
     - An ENTRY write performed just before evt_rst_n loses its acknowledge,
       so the ring node answers with the error bit while the SRAM holds the
       new word
     - moderate
     - The specification states the outcome (answered with its own result
       or as refused, may have taken effect, safe to repeat) and the refusal
       window after the reset. The acknowledge data have no reset, so the
       node never takes data cleared by the reset as a good answer
     - Bench run ``test=resets`` (evt reset during writes), and
       tests/access_race_tb.sv (evt reset across reads)

Fourth review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4-1
     - The record copies of the fire register (rec_valid, rec_vernier, 7
       flops a slice) were planned for the band, but they read only the
       fire register at the SRAM and feed only the orderer, so the placer may
       leave them anywhere on the way and the band rule fails
     - moderate
     - They belong to the prefetch part and its region. In run R21q, 62 of
       them stood under the band
     - Floorplan check of that flow on the placement of R22
   * - R4-2
     - The channel between two rows is 73.4 um, not 73.9, and the two
       regions and halos leave 5.4 um of it. If a region kept out other
       cells, the clock leaves, hold buffers and repair buffers of the
       channel's 200 or so sinks would stand up to 340 um away, in the
       vertical channels
     - low
     - The regions are inclusive: once placed, other cells may join them
     - Layout R22: clock tree, hold repair and legalization with no router
       or placement fault
   * - R4-3
     - The plan listed the channel's contents in the reverse order in one
       place, and a script that followed it would put each region 24 to 34
       um further from its pins, with its data wires crossing the other
       region
     - low
     - Each region is derived from its own SRAM's edge, the prefetch region
       from the top edge and the port 0 region from the bottom edge
     - The floorplan check of that flow compares both edges of all 18
       regions with the SRAMs
   * - R4-4
     - The configuration readback runs from the register file's channel
       select up to the band and back to the slice's readback register in
       one cycle. Placed at the register file, that register would see
       about 8.6 mm of wire for slice 8, 8.2 to 9.1 ns against 8.4 ns
     - low
     - Not changed. The readback registers are left free and the placer puts
       them on the way, and a region for them beside port 0 or at the foot
       of the band made the global route fail or cross the die elsewhere
       (R21n, R21p)
     - Layout R22, whose sign-off slack check passed
   * - R4-5
     - The shortest clk_evt trunk from its pin at the south-east to the
       north-west of the band is 4.7 mm, 2.8 to 3.8 ns against the 2.0 ns of
       the trunk budget, which puts insertion at 4.9 to 5.9 ns
     - moderate
     - Not borne out by release 1.0, whose scripted trunk gives 4.406 ns.
       The changed arrangement did miss the limit (4.89 to 5.17 ns in R22 to
       R24), there by late SRAM clock pins (R22) and a local tree of 3,343
       sinks under one tap (R24) rather than by the trunk's length, and it
       was not adopted for that reason
     - Own clock report on every layout (R22 to R24, and the release runs)

Fifth review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R5-1
     - A gate cannot take a last buffer's place as planned. sdlclkp_4 reaches
       the 150 ps clock-pin slew at typical at about 47 fF, so a 44-flop queue
       entry (75 fF of pins) gives 0.24 ns. Even unloaded it takes 0.35 ns at
       ss, more than the 0.31 ns of the whole local tree on the release's
       worst path, so gated branches are 0.35 to 0.47 ns late: 4.8 ns of
       insertion if balanced, 0.89 ns of skew if not. A gate at an inverted
       node of the local tree would clock its bank on the wrong edge
     - serious
     - Each gate is copied per tap tile and per group of at most 12 flops that
       lie together, and each copy drives its group itself at the group's
       centre. The tree builder feeds the gates a clock of the right polarity.
       The orderer's gates, beside the clock's entry, get a branch of their own
       from the trunk's root, and the upper trunk levels are three cells wide.
       The banks under the H-tree's taps (slices, channels, register file,
       timebase) stay ungated, since their gates took the trial trees to 4.6 to
       5.5 ns
     - Trial trees of *R28 Clock trees with gated banks*; own clock report and
       clock-slew check on every corner and mode of layout R29, and sign-off's
       clocks check
   * - R5-2
     - The trigger channel's code store is eight entries of six flops with
       their own write selects. One gate on ``delayed`` with the hold muxes
       removed would overwrite every entry on each delayed pulse: coarse 8,
       entries at 1000 (vernier 5) and 1002 (vernier 9) show code 9 at 1012
     - moderate
     - The code store stays ungated (R5-1). Where one gate covers several
       entries, the entry selects stay as multiplexers
     - Bench runs ``test=overlap`` and ``test=permit``, which keep several
       delayed pulses with different codes pending on a channel
   * - R5-3
     - The register file's readback registers have no enable. Gated on the
       end of an access, ``ack_rdata`` would take the previous access's value,
       so a read of channel 3 after channel 2 returns channel 2's configuration
     - moderate
     - Banks without an enable are never gated, and the register file stays
       ungated (R5-1)
     - Bench run ``test=ring``, which reads back different addresses in turn
   * - R5-4
     - The ring node's enables as first planned left out the handshake guard
       and the error path. Gated on the acknowledge alone, an unknown command
       after a read of 0x1234ABCD answers with that data instead of 0, and a
       frame arriving during an access would change the held address under
       clk_evt
     - moderate
     - Each ring gate takes the RTL's full condition: the byte strobes include
       ``capture``, which holds while a request is open, and the response
       loads on the refused and unknown commands as well as at the end of a
       request
     - Bench runs ``test=ring`` and ``test=resets``; planted faults on the ring
       node's gate enables
   * - R5-5
     - Several enables in the plan's table were not the RTL's: the prefetch
       place held on ``arm``, the last offset needed ``~arm``, the timebase
       window count needed ``arm_ok``, the CRC needed ``frame_init_q``, and the
       orderer's drop counts were missing
     - low
     - The table gives each gated bank's RTL condition, and the drop counts are
       listed as banks without an enable
     - Bench on the RTL, and the RTL-to-netlist proof on the final netlist
   * - R5-6
     - The enable budget counted a clock advance of 0.4 ns, but the advance is
       the whole gated branch, and the queue entry's enable had only 0.614 ns
       of slack in the release
     - low
     - The specification states the advance as the gate's delay and names the
       queue entry's enable as the deepest one
     - Sign-off's slack check, setup and gating checks, in every mode at both
       corners on layout R29
   * - R5-7
     - With scan_en on the gates' test enables in the RTL, the RTL's shift
       mode loaded every gated bank with its next state on each scan_clk
       edge: the test-mode run counted three buffer restarts where it expects
       one
     - moderate
     - The RTL ties the bank gates' test enables low, and the layout joins
       them to scan_en when it swaps the flops for scan flops
     - Bench run ``test=modes``; the scan flush through all chains with every
       functional enable held low, which fails on a netlist with one gate's
       test enable cut
   * - R5-8
     - In a two-state simulation that starts with a reset already low there is
       no reset edge, so a gated bank with an asynchronous reset whose enable
       is low in reset keeps its start value after reset. The CRC register
       stayed at 0 instead of FFFF
     - moderate
     - The enable of a gate of a bank with a reset is ``~rst_n`` or the bank's
       own enable, so the bank sees clock edges in reset as an ungated one does
     - Sign-off's bench runs in a two-state simulator, and its gate-level runs
       from random and all-ones starts
   * - R5-9
     - In the changed plan only the gates within 1,500 um of the controller
       took the branch from the root. 413 of the orderer's 1,315 gate
       instances lay further out and stayed below H-tree taps, where a gated
       flop comes 0.45 ns after the tap's ungated ones: 0.62 ns of skew inside
       tap cenenws alone
     - serious
     - Every clk_evt gate takes the branch from the root, and the gates still
       count in the extent from which the H-tree is laid out, so no H-tree tap
       has a gate below it
     - Own clock report on layout R29: 0.591 ns of clk_evt skew at ss
   * - R5-10
     - The branch from the root is early, not late: the balancing after the
       tree put 2 to 4 delay cells ahead of its taps, so the gated flops share
       only the root with the flops that launch their enables, and routing
       moves the two kinds of tap apart by up to 0.3 ns
     - low
     - The specification says that the branch is delayed to the H-tree's
       mean. A first ECO round measures every tap on the extracted layout and
       moves delay cells ahead of it
     - Setup, hold and gating checks of the sign-off run on R29

Sixth review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R6-1
     - The south band's spare flops stand at (880, 1994) um in the channel
       band, 2,352 um from csr_read[7]. The register's Q and D nets would be
       about 2,350 um each, 1.66 kohm and 367 fF: a buf_2 gives 2.8 ns of
       transition into that load at ss against the 0.5 ns limit, over the
       max capacitance of a dfrtp_1 (112 fF), and no spare lies between
       y = 470 and 1,960 um to repeat them
     - serious
     - The register is a new sdfrtp_2 in free sites beside the readback. The
       spare flop was built once to measure it. A decoder spare flop moved
       onto a clk_evt leaf would have kept the base layers, but it changes a
       clk_rx leaf and a clk_evt leaf, its nets to the logic are 300 um long
       on a dfrtp_1, and it needs a scan mux (R6-2)
     - R30: the spare flop misses setup by 2.86 ns with 5.32 ns of slew; the
       new flop has 4.83 ns of setup slack
   * - R6-2
     - A dfrtp_1 spliced into a chain through a mux2 at D is not traced by
       our chain scripts, which follow a chain from Q through buffers and
       inverters to an SCD pin, so the scan flush and the scan view would fail
     - moderate
     - The new register is a scan flop (sdfrtp_2) and joins its chain at SCD,
       as every other flop does. The chain table gives the new length
     - Scan flush through every chain on the ECO netlist
   * - R6-3
     - A spare flop renamed to the RTL register's name counts as one cell
       removed and one added in the frozen check, and as a sink removed and
       added in the clock tree
     - moderate
     - The register is a new cell by name, counted in the goal of two cells
       added, and the new clock sink is the one listed exception of the
       frozen clock tree, with its reason
     - Frozen check and goals of the ECO's sign-off
   * - R6-4
     - net53128 (the buffer to csr_read[7]'s D pin) and
       u_regfile.csr_index[2] have met4 wire. Routed again on met1 to met3
       they would change met4 and via3, which the ECO holds
     - moderate
     - The read mux goes ahead of the buffer, so net53128 keeps its wire.
       A net that only gains a pin keeps its wire and gets a branch, and a
       copy of a register with met4 wire counts 1 mm against it when the
       ECO picks its inputs
     - Frozen layers met4, via3, met5 and via4 unchanged
   * - R6-5
     - Every spare input carries a stub of its group's tie net. If the tie
       nets were held, each used input would be shorted to its tie cell, and
       the count of rerouted nets would miss them
     - low
     - A net that loses a pin loses its wire and is routed again, the tie
       nets too, and every such net is on the list of changed nets
     - Sign-off's routing check (no short) and nets_rerouted
   * - R6-6
     - "Clears it in the cycle of ARM" and "the counters marked shot" are
       ambiguous: a permit low only in the cycle in which ARM is taken (still
       idle or closed) leaves 0, the first armed cycle still reads the
       previous shot's bit, and ORDER_ERR clears one and two cycles later
       than LOG_COUNT
     - low
     - The interface states the rule per cycle of STATUS[1:0] and PERMIT,
       names LOG_COUNT, LOG_DROP and LOG_BUSY, and gives a table for a
       permit low one cycle before, in and after the first armed cycle
     - The STATUS[7] testbench, which checks every read at its exact cycle
   * - R6-7
     - The plan's gate counts were wrong (7 nand2 and 7 nor2 needed, not 6),
       and seven of a kind need four groups, two of which lie 250 um from
       the readback
     - low
     - The gates are placed together on the spares, with buffers after the
       weak gates on the long nets
     - Sign-off's electrical check on the ECO (worst ECO net 0.43 ns in R30)

Seventh review
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R7-1
     - With 4.5 ns of output delay on the trigger pins, counted from the
       clock's edge at the port, a register clocked 3.04 ns or later at ss
       misses setup into the pin, so the 4.0 ns target would fail it by 1 ns
     - high
     - None needed. The port budgets count from the mean clock arrival at
       the registers (the constraints' port section), so the insertion delay
       moves the budget with it. The case holds for a chip that times the
       pins from the clock's own pin
     - Sign-off's slack and port budget checks in every mode
   * - R7-2
     - A root of four clkbuf_16 driving the first nodes of three branches
       (three nodes of four clkinv_16, 0.46 pF with their wires) has 0.42
       to 0.83 ns of slew at ss, against 0.5 ns
     - high
     - The root drives the band's node of inverters, a node of buffers for
       the south band and one buffer for the orderer strip, about 0.2 pF
     - Sign-off's electrical check
   * - R7-3
     - A delay cell ahead of a branch's first node drives that node:
       clkdlybuf4s50_1 (0.098 pF limit) into a node of four clkinv_16 gives
       2.2 ns of slew
     - high
     - Branches wait behind clkbuf_8 cells, and the branches that wait start
       from buffers with light inputs
     - Sign-off's electrical check; the tree stage of R32
   * - R7-4
     - A step of 0.22 to 0.41 ns (clkbuf_4) cannot meet a 0.05 ns window.
       A tap one cell short overshoots and becomes the latest, and every tap
       is then padded again
     - medium
     - A short cell goes in only where the tap is early by a whole cell, so
       no tap passes the latest unpadded one; taps stay early by up to one
       cell, within the skew limit
     - Own clock report (skew at ss)
   * - R7-5
     - Padding a tap lightens the trunk, which moves the latest tap earlier
       by about 0.06 ns, so the taps padded before are then late
     - medium
     - Each round takes as its target the latest tap that has no delay
       cell, after legalizing the round's new cells
     - The tree stage of R32
   * - R7-6
     - Balancing on placement estimates misses the routed wire by -0.25 to
       +0.09 ns, five times the window
     - medium
     - A tree is adopted only routed and extracted, and the release
       layout's figures are taken from sign-off's extraction
     - Own clock report on the release layout
   * - R7-7
     - A tap measured at its own pin leaves an SRAM 0.71 to 0.84 ns ahead of
       the registers that drive its address
     - medium
     - Every tap is measured at the mean arrival of the register and SRAM
       clock pins below it
     - Sign-off's slack into the SRAM pins
   * - R7-8
     - The south band's middle line lies inside the log SRAMs' rows, which
       block met1 to met4, so the branch cannot be routed where it is drawn
       and the channel runs have no feed point
     - medium
     - The branch passes the log SRAMs in the channel between them and the
       array, and each channel run starts from the nearest point of it
     - The tree stage of R32; sign-off's routing check
   * - R7-9
     - The SRAM's timing is typical only, so its ss figures are optimistic,
       and its tables stop at 0.04 ns of clock and address slew
     - medium
     - The SRAM figures are marked as estimates. The run-time copy of its
       view drops the 0.04 ns limit and the constraints keep their own
       (specification, floorplan section)
     - Sign-off's macro pin limits
   * - R7-10
     - The plan names no clock slew limit or corner
     - low
     - The specification names the constraints' 0.5 ns limit, met at every
       clock pin, corner and mode
     - Sign-off's electrical check, which reads the slew at every pin of
       every mode and corner
   * - R7-11
     - The 0.5 ns left for a gate level cannot stand with R7-1, and near the
       entry a gate could take the place of padding
     - low
     - R7-1 does not hold for this block. The specification notes that a gate
       near the entry replaces padding
     - None (documentation)
   * - R7-12
     - Column 3's clk1 pins have no channel east of them, and the plan does
       not say which branch takes the registers in the array's channels
     - low
     - The specification states it: an SRAM pin takes the nearest run of
       any branch (column 3's clk1 pins the band's run beside the array),
       and a register in the array the nearest tap
     - The tree stage of R32
   * - R7-13
     - Skew over every sink includes the controller's own flops, about 3 ns
       ahead of the tree
     - low
     - The controller's flops hang on their own buffer at the port, outside
       the tree, and the own clock report measures skew over the pins below
       the controller's OR
     - Own clock report

Eighth review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R8-1
     - clk_rx held low from 301 ns, test_mode rising at 500 ns and clk_rx
       starting again at 1,532 ns: the synchronized test_mode still shows
       functional mode, so the gate passes two clk_rx pulses between
       scan_clk pulses and chain 0 shifts two places too many
     - moderate
     - The specification and the integration notes require clk_rx and
       clk_evt to run across a change, and state the two pulses of a clock
       that was stopped. Only the raw pin at the gate would cure it, which
       is the fault that the synchronizer mends
     - None; the mode change and at-speed testbenches run both fast clocks
       throughout
   * - R8-2
     - The clk_ring rule of no rising edge within 0.5 ns of a change holds
       at the pins, but the window lies at the gate, offset by the two
       paths' difference that nothing times, and the gate's setup at a
       0.5 ns input slew is 0.597 ns
     - moderate
     - clk_ring is held low from 80 ns before a change until 80 ns after
       it, like scan_clk. The ring node runs on scan_clk in test mode
     - None (a condition on the tester)
   * - R8-3
     - The text gave 37 ns from the synchronizer's input and left out the
       50 ns that the layout allows from the pin, 87 ns against the 80 ns
       of quiet scan_clk
     - low
     - Counted exactly: the last old pulse ends within 23 ns and the new
       mode starts within 28 ns of the change reaching the synchronizer, so
       within 78 ns of the pin
     - tests/mode_change_tb.sv judges the new mode from 28 ns after each
       change
   * - R8-4
     - The 120 ns of a clk_ring synchronizer and the 37 ns of the fast ones
       were counted in different ways
     - low
     - Both counted to the first edge in the new mode: 28 ns and 120 ns
     - None (documentation)
   * - R8-5
     - The specification said that every controller flop is held clear
       while scan_en is high, and a constraint comment named the window
       register alone as the gate's enable
     - low
     - Only the window's flops are held clear; the comment names both
       registers of the enable
     - None (documentation)

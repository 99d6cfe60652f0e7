R28 Clock trees with gated banks
================================

Release 1.2 puts clock gates on register banks, and the clk_evt tree must
keep its 4.5 ns of insertion and 0.6 ns of skew at the slow corner with them
(release 1.1, R26: 4.406 and 0.485 ns). These trials took the gated RTL from
synthesis through the clock tree stage on the release floorplan, and judged
each tree by the latest and earliest register clock pins at ss with placement
parasitics, the measure that gave 4.35 ns for the R26 tree (4.406 ns once
routed and extracted). "Round 1" is the latest mean of a tap before the
balancing after the tree adds its delay cells. Each trial changed one thing
for a reason that the one before showed.

.. list-table::
   :header-rows: 1

   * - Trial
     - Gated banks, tree
     - Gates
     - Round 1
     - Latest pin
   * - R26
     - None (release 1.1)
     - 0
     - 4.218 ns
     - 4.35 ns
   * - R28a
     - All 673 banks of the plan, one gate each at the centre of its flops
     - 673
     - 5.541 ns
     - about 6.6 ns
   * - R28b
     - The same, each gate copied once for every trunk tile that holds its
       flops
     - 1,477
     - 4.492 ns
     - 4.85 ns
   * - R28c
     - Copies for groups of at most 12 flops, each driving its group itself
     - 2,242
     - 4.599 ns
     - 4.82 ns
   * - R28d, R28e
     - Gates on drivers below the tap, or on taps of their own beside the
       tap on the trunk's net
     - 2,242
     - 4.72, 5.25 ns
     - 4.9 to 5.5 ns
   * - R28f, R28g
     - As R28c, with the root, spine and upper four H-tree levels three
       cells wide
     - 2,242
     - 4.427, 4.369 ns
     - 4.72, 4.675 ns
   * - R28h
     - As R28b on the wide trunk
     - 1,477
     - 4.321 ns
     - 4.72 ns
   * - R28i
     - As R28g with seven H-tree levels
     - 2,473
     - 4.888 ns
     - 5.16 ns
   * - R28j to R28p
     - Gate taps with drivers for at most 12 gates, on the tap's net or a
       stage higher, with limits on the span of a group; one gate per queue
       lane
     - 310 to 5,206
     - 4.40 to 4.90 ns
     - 4.76 to 5.10 ns
   * - R28q
     - Only the orderer, the elastic buffer's words, the CRC and the ring
       node gated; gates within 1,500 um of the controller on a branch of
       their own from the root
     - 1,315
     - 4.139 ns
     - 4.351 ns

The gate itself is the cause. A sdlclkp_4 takes 0.35 to 0.5 ns at ss, where
the last buffer of a local tree takes 0.15 to 0.3 ns, so a gated branch ends
later than an ungated one under the same tap, and the tree builder then pads
the ungated flops of that tap to match, which moves the whole tap. Copies per
tile (R28b) removed the long gated nets of R28a, whose gates drove flops
up to 1,000 um apart, and groups of 12 (R28c) let each gate drive its flops
itself, but a tap that serves over a hundred gates still needs two levels
above them. Taps and drivers of their own for the gates (R28d, R28e, R28j to
R28p) loaded the trunk and came out later. The wide trunk took about 0.1 ns
off at the placement estimate, but none of it survived routing (R28q's first
routed layout), so the release keeps single-cell trunk nodes.

The banks that made the latest taps late lie under the H-tree in the channel
band and the slice array, where every tap receives the clock within 0.3 ns
of the latest. The orderer lies beside the clock's entry at the south-east,
which the H-tree reaches only after its spine has run to the centre of the
die and back, about 0.8 ns of the trunk. A branch from the root to the
orderer's gates (R28q) brings them the clock early enough to pay for the
gate, so the release gates the orderer and the clk_rx and clk_ring banks, and
keeps the slice, channel, register file and timebase banks ungated.

R28q was then routed. It reached 4.764 ns of insertion and 0.804 ns of skew
at ss, and failed setup by 1.99 ns. Two causes were found:

* 413 of the orderer's gate copies lay beyond 1,500 um of the controller and
  stayed below H-tree taps, and the tree builder padded the SRAM clock pins
  and ungated flops of those taps with chains of small buffers (clkbuf_1,
  inv_2), which grew by 0.4 ns once routed. Every clk_evt gate now goes on
  the branch from the root, so no H-tree tap has a gate below it.
* The gates of banks with a reset were opened in reset (enable ``~rst_n`` or
  the bank's own), which put the synchronized resets' tree, about 8.9 ns
  deep, on the gates' enable pins: the gating check of the busy count's gate
  failed by 1.38 ns. The gates now follow their banks' enables alone.

What was not judged here: hold, and every corner but ss. The trials ran the
tree stage only, and R29 is the layout that carries both fixes.

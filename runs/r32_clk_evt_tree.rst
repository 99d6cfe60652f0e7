R32 clk_evt tree with room for a gate level
===========================================

Release 1.1's tree reaches its latest register 4.406 ns after the clk_evt
pin at ss (R26), 0.1 ns under the limit, so no clock-gate level fits. These
trials rebuilt the tree on release 1.1's placement (the R26 database, before
its tree) and judged each at the tree stage, at ss with placement
parasitics, by the latest register clock pin and its split into controller,
trunk (trunk nodes and the tap), balancing delay and local tree
(``scripts/clock_path_split.tcl``). On this measure R26's own tree gives
4.35 ns.

The starting figures are in the specification's section on the clk_evt
tree: R26's trunk spends 2.553 ns on 3.85 mm in nine stages, and the floor
for the farthest register, 4.725 mm from the pin, is 3.141 ns with single
clkinv_16 repeaters every 1.32 mm.

.. list-table::
   :header-rows: 1
   :widths: 8 34 30 28

   * - Trial
     - Change
     - Reason
     - Latest pin: controller, trunk, balancing, local
   * - R32a
     - A branch from the controller for each region (band, orderer strip,
       south band, runs up the array's channels), nodes of two clkbuf_16
       every 1.2 mm, taps at the centres of 150 um tiles
     - Reach every region without passing the centre
     - 5.874: 0.969, 2.743, 1.429, 0.734. The band's nodes carried 24 to 30
       taps and their stubs, 0.65 to 0.88 ns a stage
   * - R32b
     - Nodes of four clkbuf_16; taps at the tile centres, or on the trunk
       at the point nearest to them
     - Drive the taps' load; take the stubs off the trunk
     - Latest tap before balancing 5.34 at the centres, 4.67 on the trunk.
       Pin 4.813: 1.153, 1.225, 2.129, 0.306; the OR took 0.55 ns into
       twelve buffer inputs
   * - R32c
     - One root buffer beside the OR; branches balanced ahead of their
       first node; 200 um tiles
     - Unload the OR; pad early regions once, not tap by tap
     - 4.436: 0.804, 1.847, 1.484, 0.301. The band's latest tap 4.32 before
       balancing
   * - R32d
     - Nodes of four clkinv_16, taps clkbuf_16 or clkinv_8 by the run's
       polarity
     - An inverter node has no internal stage: 0.40 to 0.45 ns a stage
       against 0.45 to 0.50
     - Band's latest tap 3.885 before balancing (4.036 with 150 um tiles).
       A clkdlybuf4s50_2 ahead of the orderer's node of inverters gave
       2.2 ns
   * - R32e
     - Branch delay cells clkbuf_8; taps padded with long cells
       (clkdlybuf4s50_1) and then short ones (clkbuf_4) on a fixed target
     - Delay cells that can drive what follows them; fewer cells
     - 3.998: 0.927, 1.908, 0.870, 0.293. Stacked delay cells legalized
       far away and moved the target, so padded taps passed the latest
       natural one
   * - R32f
     - New cells legalized each round; the target is the latest tap
       without a delay cell; the orderer starts from one buffer and the
       root is two clkbuf_16
     - Measure what will be built; keep the root's load near 0.2 pF
     - 3.699: 0.857, 1.599, 0.683, 0.560. The south band's branch, which
       also carries the SRAM pins, became the latest (4.06) behind its own
       lead buffer, and its first node is four clkbuf_16 from here
   * - R32g
     - The south band's branch passes the log SRAMs in the channel above
       them (R7-8)
     - The SRAMs block met1 to met4 where the branch was drawn
     - Band 3.652, south band 3.544, orderer 3.257 before balancing
   * - R32h
     - R32f routed and extracted (flow to the final database)
     - A tree is adopted only routed
     - 4.000: 0.818, 1.955, 0.821, 0.406. The latest pin sits on a
       mid-band tap padded by two short cells, which grew from 0.44 to
       0.68 ns once routed

Wider nodes did not help: six clkinv_16 a node (R32g's tree) gave
4.128 ns, because the root's load grew. Smaller tiles (150 um) put more
taps on each band segment and came out 0.15 ns later in R32a and R32d.

R32h left two things for the release build. A short cell now goes in only
where a tap is early by a whole cell, so no padded tap can pass the latest
natural one once routed (R7-4). The slack at ss was -0.630 ns, all on the
clk_evt reset's recovery: the route stage's repair left the reset tree
1.7 ns slower than in R26 on the same placement. R32h was routed from a
working copy whose spare cells and route hook were still being changed,
so its slack is not a figure of the release flow. The runs of the new
sources follow in R33.

What was not judged here: hold (R32h: +0.094 ns at ff), the other corners,
power.

The release did not adopt this tree. Its nodes of four joined clkinv_16
drive each trunk net from four cells, which the equivalence proof of the
netlist refuses, and with single-cell nodes it came out later than the
H-tree (R33). Release 1.4 keeps release 1.1's H-tree (R34).

R07 Trunk-only clk_evt run
==========================

This run checks the insertion budget of DR-8 on the trial placement of R06.
The clk_evt pin and its controller sit at the south edge beside the keep-out,
and the farthest registers are in the north-west corner of the channel band,
about 4.4 mm away along the trunk.

The trunk is built by script. One clkbuf_16 beside the controller drives two
chains of inverter nodes, one north through the orderer strip and west along
the channel band, one west along the south edge. Each node is four
clkinv_16 with their inputs and outputs joined, every 1.5 mm, on met3 and
met4 at twice the width and spacing. Each node also drives a branch of two
cells beside it, and the branch feeds the taps (clkbuf_16) of the 500 um
tiles nearest to it. The tree builder makes only the trees below the taps,
from clkbuf_16, clkbuf_8 and clkbuf_4 with clusters of up to 48 sinks.

Single clkbuf_16 stages were tried first. At the slow corner a clkbuf_16
has about 660 ohm of drive, so on 2.5 mm of wire (0.6 pF) its slew grew to
1 to 2 ns and each stage cost 1.3 to 2 ns. The joined inverters cost 0.3 to
0.4 ns per 1.5 mm with slews under 0.25 ns.

::

  Trunk: controller output at 0.988 ns
  Trunk: clk_evt_spine_0_0    in 1.602 out 1.910 ns, slew 0.207 ns, 6 loads
  Trunk: clk_evt_band_2_0     in 2.979 out 3.185 ns, slew 0.038 ns, 2 loads
  Trunk: clk_evt_branch_3_0   in 3.186 out 3.728 ns, slew 0.420 ns, 6 loads
  Trunk: tap inputs from 2.554 to 3.795 ns, controller to taps 2.807 ns
  Trunk: tap outputs under the local trees from 3.171 to 4.577 ns
  Trunk: 25214 ungated clk_evt registers from 3.314 to 5.689 ns at ss, 99% by 5.668 ns (insertion limit 4.5 ns)

.. list-table::
   :header-rows: 1

   * - Part of the path to the farthest register
     - Budget
     - Measured at ss
   * - Controller (clock gate and OR)
     - 1.0 ns
     - 0.99 ns
   * - Root buffer, four trunk nodes
     - 2.0 ns
     - 2.20 ns
   * - Branch, tap and local tree
     - 1.1 ns
     - 2.50 ns
   * - Insertion
     - 4.5 ns
     - 5.69 ns

The insertion misses the limit by 1.2 ns. The trunk itself is near its
budget. The root buffer (0.61 ns) is needed because the controller's or2_4
took 2 ns into the eight inverter inputs of the first nodes. The rest of the
miss is below the trunk: a tap level and a tree of two or three levels under
each tap, where the plan allows one buffer level and a clock gate.

Meeting 4.5 ns needs roughly one of these:

* a clock mesh over the channel band and the orderer strip, driven from the
  trunk nodes, with one level of leaf buffers of about 40 registers each
  below it, to bring the local part to about 1.1 ns,
* a stronger controller output (an OR of higher drive, or the fast clock's
  gate driving the trunk directly) to save the 0.6 ns root stage,
* or a limit revised with the facility's timing, since the spread of 2.4 ns
  between the nearest and farthest registers also has to come out when the
  tree is balanced to the 0.6 ns skew limit.

Trunk-only: no balancing, so the skew figure of the tree (5.4 ns) means
nothing yet. No register of clk_evt sits behind a functional clock gate in
this netlist, so the gated figure was not reported. The SRAM clock pins were
taps' sinks like the registers. Hold was not looked at.

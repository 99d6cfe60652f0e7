R42 Dense clk_evt taps split, setup kept across the die
=======================================================

Release 1.6 (run R41) gives 4.444 ns of clk_evt insertion at ss, later than
the 4.355 ns of release 1.4 (R36) that the project gave for its missed 4.0
ns target. The runs R42a to R42g took release 1.6's sources through the
flow from the stage that each change touched, in build folders of their
own, at 8 threads (R42d and R42e at 7; R42f, run at 8 from the floorplan,
gave R42d's figures at the rebalance stage). Figures are at ss in functional mode; insertion and
skew come from the own clock report on the final layout, or from the
rebalance stage's own extraction where a run stopped before it.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Tree stage: latest tap mean
     - Routed: latest register, latest tap without delay cells
     - Final insertion, skew
     - Setup at ss
   * - R42a
     - release 1.6's flow, rebuilt
     - 4.173 ns
     - 4.444 ns, 4.402 ns
     - 4.444 ns, 0.455 ns
     - +0.151 ns (flow)
   * - R42b
     - taps of more than 1,200 sinks split, each share's tap at the share's
       centre
     - 4.069 ns
     - 4.409 ns, 4.409 ns
     - stopped: sign-off's antenna check failed clock_delay_36/A after the
       ECO rounds
     -
   * - R42c
     - as R42b, with bufinv_16 taps
     - 4.324 ns
     - stopped at the tree stage
     -
     -
   * - R42d
     - as R42b, with every share's tap beside the first
     - 3.976 ns
     - 4.334 ns, 4.253 ns (4.269 ns after the rebalance)
     - 4.233 ns, 0.366 ns
     - -0.147 ns (flow)
   * - R42e
     - as R42b, with the shares' taps halfway to their centres
     - 4.021 ns
     - 4.410 ns, 4.353 ns
     - stopped: sign-off's antenna check failed clock_delay_37/A
     -
   * - R42f
     - R42d, and the rebalance also takes delay cells from taps whose
       registers launch setup misses
     - 3.976 ns
     - 4.334 ns, 4.253 ns (4.269 ns after the rebalance)
     - 4.234 ns, 0.427 ns
     - -0.057 ns (flow)
   * - R42g
     - R42f, and a second setup round in the ECO
     - 3.976 ns
     - as R42f
     - 4.234 ns, 0.427 ns
     - +0.047 ns (flow), +0.037 ns (sign-off)

The own clock report that now holds clk_evt insertion at ss to 4.355 ns
fails on R42a, the rebuild of release 1.6's layout, in both modes that it
judges::

  PASS clock_report slow func clk_evt: insertion delay 4.444 ns (limit 4.5)
  MISS clock_report slow func clk_evt: insertion delay 4.444 ns held to 4.355 ns, the figure listed for the missed 4.0 ns target
  MISS clock_report slow capture clk_evt: insertion delay 4.444 ns held to 4.355 ns, the figure listed for the missed 4.0 ns target

Where release 1.6 loses its time
--------------------------------

A script of the run (not kept in the tree) listed every tap of R42a's final
layout with its sinks, delay cells, and the arrival at its output and at
its latest register. Above 4.30 ns stood seventeen taps. Of the taps
without delay cells, cenwnen (2,538 sinks) came latest at 4.389 ns: its
clkinv_16 drove ten first-level buffers of the tree builder over 1,410 um
of wire, at 0.385 ns of slew, and the buffer on the latest path took
0.445 ns behind that slew::

  clk_evt_trunk_tap_cenwnen                   clkinv_16 ( 1816, 2086) out 3.545 fo 10 bbox 483x267 slew 0.385
  clkbuf_1_5_0_clk_evt_trunk_tap_cenwnen_net  buf_12    ( 2039, 2103) out 3.990 fo  2
  clkbuf_4_12__f_clk_evt_trunk_tap_cenwnen_net inv_16   ( 2084, 2032)
  clkbuf_leaf_43_clk_evt_trunk_tap_cenwnen_net clkinv_16 ( 2037, 2032) out 4.379 fo 31

The local trees grew with the tap: taps of 1,800 to 3,700 sinks took 0.71
to 0.87 ns from the tap's output to their latest register, taps of 600 to
1,300 sinks 0.38 to 0.52 ns. The nearest-tap rule gives taps of very
unequal size, since the H-tree's taps stand at fixed points and the
registers crowd in the slices and the orderer. The tree stage pads every
other tap up to the latest mean, so the largest taps set the whole domain.

Dense taps split
----------------

From R42b a tap of more than 1,200 sinks has its sinks halved across the
longer side of their box until each share is within the limit, and each
share gets a clkinv_16 of its own, fed from the tap's trunk net, so every
register still lies behind the same trunk stages. Nine taps became
twenty-one. Where the new taps stood decided the result:

* At their shares' centres (R42b) the trunk net to them grew to 290 by
  425 um with four clkinv_16 inputs on it: its slew rose from 0.088 to
  0.380 ns and the tap stage from 0.124 to 0.365 ns, which cost the
  four-way tap cenenwn more than its local tree won (4.409 ns against
  4.299 ns). A delay cell on such a net broke sign-off's antenna rule
  after the ECO rounds, which the flow mends only at SRAM pins, and the run
  stopped.
* Halfway (R42e) gave the same: 4.410 ns, and an antenna break at
  clock_delay_37.
* bufinv_16, whose input is a sixth of clkinv_16's, was slower in itself:
  the tree stage's latest mean rose to 4.324 ns (R42c), and the run was
  stopped there.
* Beside the first tap (R42d), the trunk net stays short and the shares'
  tap nets run to their shares: the latest mean at the tree stage fell to
  3.976 ns and the final layout to 4.233 ns. The flow keeps this form.

Setup across the die
--------------------

R42d missed setup by 0.147 ns from the orderer's cut register in the
north-west (u_orderer.cut_q[18], behind tap cwnenen and its delay cell,
4.156 ns) to its rank registers in the south band
(u_orderer.g_cut_rank[8].g_counted.rank_q[2], behind tap ceswswn with none,
3.943 ns), a path of 36 cells that the ECO's setup round took only from
-0.226 to -0.096 ns. The rebalance stage took delay cells only from taps
that came out late, and cwnenen's did not. From R42f it also takes them
from a tap whose registers launch paths with less than the 0.1 ns setup
margin, within the same bounds of skew and of setup into the tap::

  Rebalance: clk_evt_trunk_tap_cwnenen latest 3.857 ns, 1 of 1 delay cells out, about 3.889 ns expected, setup slack about 0.482 ns in, 0.161 ns out

That path met. R42f then missed by 0.057 ns inside one tap (cwswsen), from
slice 5's read register p1_rdata[3] to last_offset[0], 42 cells with
launch and capture clocks 7 ps apart; the ECO's setup round had left it at
-0.028 ns. A path between the same registers (p1_rdata[1] to
last_offset[15]) had missed in R39c. R42g adds a second setup round
from the first one's extraction, which took it to +0.065 ns; the final
timing of the flow gave +0.047 ns, and sign-off +0.037 ns.

R42g
----

Sign-off's antenna, electrical, slack and clocks checks (``signoff run
--only antenna,electrical,slack,clocks``) passed on R42g: setup +0.037 ns
at ss (slice 5's last_offset[1]), hold +0.105 ns at ff (capture mode,
u_ring.stage_data_less[3]). Our own checks on its final layout::

  PASS clock_report slow func clk_evt: skew 0.427 ns (limit 0.6) over 25682 pins
  PASS clock_report slow func clk_evt: insertion delay 4.234 ns held to 4.355 ns, the figure listed for the missed 4.0 ns target
  PASS hold_buffers: 613 buffers, 2445 um2, 0.16% of 1571081 um2 of cells (limit 2.0%)
  PASS spare reach orderer: 11470 registers, 0 farther than 100.0 um, worst 93.9 um
  PASS spare reach south: 1587 registers, 0 farther than 100.0 um, worst 81.1 um
  PASS routed wire: 7.532 m on 118954 nets (limit under 7.95 m)
  PASS densest bin: 87.3% at x 105.8 um, y 103.4 um in the decoder (limit 90%)
  PASS utilization routed: 71.6% of the area open to the placer (limit 73%)

The latest register is now behind one of the split taps, with a delay cell
(``scripts/clock_path_split.tcl``)::

  balance    clock_delay_41                                 clkbuf_4  ( 2347.8,  296.5) in 3.069 out 3.421
  trunk      clk_evt_trunk_tap_ceswswn_1                    clkinv_16 ( 2349.2,  299.2) in 3.422 out 3.773
  local      clkbuf_1_2__f_clk_evt_trunk_tap_ceswswn_1_net  inv_16    ( 2224.1,  277.4) in 3.785 out 4.035
  local      clkbuf_leaf_9_clk_evt_trunk_tap_ceswswn_1_net  clkinv_16 ( 2224.1,  269.3) in 4.038 out 4.225
  Split controller 0.796 ns, trunk 2.622 ns, balance 0.355 ns, local 0.461 ns, insertion 4.234 ns

The rest of sign-off, the views, the check cases and the at-speed and
four-state checks were not run on these trials; R43 runs them on the
release build.

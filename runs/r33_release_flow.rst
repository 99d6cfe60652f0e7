R33 Full flows of release 1.4
=============================

These runs took the sources of release 1.4 (STATUS[7] in the RTL, the tree
of R32, the corrected spare plan) from synthesis to the final database,
each with the changes that the run before showed. Figures are the flow's
own (final timing on sign-off's extraction rules, ss and ff), the latest
clk_evt register by ``scripts/clock_path_split.tcl`` on the same parasitics,
and, where named, sign-off's slack and electrical checks alone (``signoff
run --only slack,electrical``).

.. list-table::
   :header-rows: 1
   :widths: 10 34 28 28

   * - Run
     - Sources and change
     - Result
     - Cause and next step
   * - R33a
     - Tree of R32f, release 1.1's spare plan
     - Insertion 3.957 ns; setup -0.213 ns, all on the clk_evt reset's
       recovery; hold +0.095 ns
     - The reset synchronizer stayed at its pin: repair at the floorplan
       had put a buffer between it and the root's driver, and the search
       that moves it to the centre hub stopped there. It now passes
       buffers
   * - R33b
     - Synchronizer at the hub
     - Setup +0.084 ns; insertion 4.151 ns, on a port 0 capture register
       of slice 1
     - Registers in the array's channels hung on the SRAM pins' taps and
       made them late. They get taps of their own
   * - R33c, R33d
     - The corrected spare plan, with met1 obstructions over every spare
       after a first route of the spares' own nets
     - Wire 8.37 and 8.45 m; final setup -3.35 ns in R33c; insertion
       5.095 ns, with 0.5 ns more at the controller
     - A spare group beside the clk_evt pin sent the pin's net 453 um
       round it. Groups keep 40 um from the clock entries
   * - R33e, R33f
     - Obstructions with the first route, and none at all
     - Wire 8.26 against 7.78 m; setup before the ECO rounds -0.31
       against +0.03 ns; insertion 4.597 against 3.884 ns
     - The obstructions cost the route. Three more forms were tried
       (R33g to R33i)
   * - R33g to R33i
     - Obstructions over each whole pin, or over one spot of each pin,
       with the first route; spots over the open pins alone, without it
     - Wire 8.16, 8.21 and 7.77 to 7.80 m; 0, 0 and 795 to 2,686 router
       violations
     - The first route itself costs the wire; without it the tie nets run
       into the spots. The obstructions leave the flow (signoff/pending)
   * - R33j
     - Clearance from the entries kept in the reach of the spares, no
       obstructions
     - Insertion 3.896 ns, setup +0.295 ns, hold +0.102 ns, wire 7.939 m,
       no router violation, utilization 72.7%. Sign-off: slack 66 of 66,
       electrical 22 of 28 (0.84 ns of slew into the south band's third
       node); own clock report: skew 0.630 ns
     - Two nodes of inverters on one segment of the south band's branch.
       The channel runs start with nodes of buffers
   * - R33k
     - As R33j, padded taps aiming 0.2 ns later
     - Insertion 4.006 ns, skew 0.642 ns; no slew over the limit on the
       clock, 157 data pins over (0.96 ns)
     - Padded band taps grow with routing as much as natural ones
   * - R33l
     - Padded taps aiming later by 12% of how early they were
     - Insertion 4.291 ns, skew 1.019 ns
     - Worse; the release keeps R33j's balancing
   * - R33m
     - As R33j, with the ECO rounds keeping 15% of slew in hand and moving
       an antenna buffer that the router put beside a tie cell
     - Insertion 4.112 ns, skew 0.778 ns; CI's equivalence proof refused
       the netlist: each trunk node of four joined clkinv_16 drives its net
       from four cells
     - The kit has no stronger clock inverter, so the nodes must be single
       cells
   * - R33n
     - The region tree with single-cell nodes, every 600 or 800 um
     - Latest tap before balancing 4.68 and 4.43 ns at the tree stage,
       against 4.35 ns for the H-tree
     - The taps load the trunk's own segments. The release keeps release
       1.1's H-tree (R34)

The region tree of R33m over its layout (``make tree-picture`` at commit
ab27410 on that build): trunk and tap nets, with the nets of the 20 worst
setup paths at ss.

.. image:: r33_region_tree.png
   :width: 480
   :alt: The region tree's trunk and tap nets over the R33m layout

Integrating BALATON-EVR
=======================

BALATON-EVR is delivered as a flat hard block with eleven SRAMs inside. It
needs the three functional clocks, their resets, the permits, the fiber words,
the ring and the test pins described in *BALATON-EVR interface*. This page
says what the chip around it must provide.

Clocks
------

clk_rx comes with the SerDes words on the west edge. clk_evt comes from the
jitter-cleaning PLL, which sits in the reserved south-east corner, and enters
on the south edge beside that corner. clk_ring is the ring master's 25 MHz
clock. The three are asynchronous, and every crossing inside the block is
synchronized, so the chip must not time them against each other.

The PLL's lock output goes to evt_pll_locked. The block flushes and refills
its elastic buffer when lock drops and returns, so the event-to-window
latency is kept across a relock.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released
inside the block. The minimum lengths are 4 clk_rx cycles for rx_rst_n, 16
clk_evt cycles for evt_rst_n and 4 clk_ring cycles for ring_rst_n, with the
clocks running. A domain may be reset alone. The effect on the others is given
in *BALATON-EVR specification*, section Resets.

Pins and budgets
----------------

The trigger pins face the delay-line bank on the north edge in channel order,
channel 0 at the west end, with each channel's pulse and six code bits
together. Their budget is 4.5 ns of output delay at 20 fF, counted from the
mean clock arrival at the output registers. The SerDes words have 4.0 ns of
input delay, the ring 16 ns in and 18 ns out, and the scan pins 20 ns.

The south-east corner, one sixth of each side, is kept free of cells, routing
and power grid for the PLL. The block's supply straps stop at its edge.

The GDS carries no metal fill. The chip's fill step must cover the block,
whose signal wires use met1 to met4, and keep out of the PLL corner. Its
timing was signed off without fill, so the fill's coupling comes on top.

Power
-----

The grid uses met4 and met5, and the SRAMs are joined on met5. The static IR
drop limit is 3% per rail at the typical corner, with each SRAM taken at
6 mW.

Test
----

Scan has 16 chains. Chain 0 is in clk_rx, chain 1 in clk_ring and chains 2 to
15 in clk_evt. test_mode and test_domain must be static during a pattern. In
capture, test_domain selects the single domain that receives clock pulses, so
no pattern launches and captures across domains. After scan_en falls, the
selected fast domain's controller waits 8 of its own cycles and then passes
exactly two pulses.

The register file's slice readback is timed over two cycles (see
*BALATON-EVR specification*, section Register file readback timing), so an
at-speed transition pattern must not expect u_regfile.slice_read to capture
a value launched from u_regfile.slice_select one cycle earlier. Pattern
generation should mask the 32 slice_read registers as capture points in
clk_evt at-speed patterns.

Views
-----

``make views`` writes the hand-off views of the final layout into the build
folder's ``views``, and ``make check-views`` checks them (see below).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - balaton_evr.gds
     - The layout, with the cells' and the SRAMs' own GDS merged in
   * - balaton_evr.lef
     - Abstract: outline, pins, supply straps and obstructions
   * - balaton_evr.v
     - Netlist of the final layout without supplies, taps, fillers and
       decaps. The antenna diodes stay in, since the SPEF names their pins.
   * - balaton_evr.CORNER.spef
     - Parasitics at each corner
   * - balaton_evr.MODE.CORNER.lib
     - Timing model of the functional and the shift mode at each corner
   * - balaton_evr.MODE.CORNER.sdc
     - Constraints of the functional, shift and capture modes at each corner
   * - balaton_evr.scan.txt
     - Scan chains: ports, clock domain, length and the order of the flops
   * - balaton_evr.atspeed.txt
     - The at-speed pattern of each fast domain: the bits shifted in, the
       expected and the unloaded values, and the two capture pulses

The corners are slow (ss, 1.60 V, 100 C), typical (tt, 1.80 V, 25 C) and fast
(ff, 1.95 V, -40 C). The SRAM has a typical view only, so every timing figure
on a path through an SRAM is an estimate. The two text files describe their
own format in their headers.

Abstract
~~~~~~~~

The abstract blocks li1 to met4, and the wells, over the whole outline less
the PLL corner. The chip can place the PLL in that corner and route there on
every layer. met5 holds nothing but the block's supply straps, which are its
VDD and VSS pins, so the chip can route on met5 between them and joins its
grid to them. The signal pins sit on the edges given above, on met3 at the
west edge and on met2 at the north and south edges.

Timing models
~~~~~~~~~~~~~

Each model is written from the flat netlist with its SPEF, at one corner in a
session of its own, with the mode's constraints less its port drivers and
loads. The functional model covers the SerDes, trigger and ring ports. The
shift model covers scan_in, scan_out and scan_en against scan_clk. The shift
constraints hold scan_en high, but its model leaves scan_en free, as the layout
constraints do, so that the chip can time it.

The models' delay arcs are nominal, while their setup and hold values already
hold the block's own on-chip variation. The chip must therefore apply the
block's early and late derates of 5% to the models as to any cell.

The asynchronous inputs (ilk_permit, evt_pll_locked, the three resets,
test_mode and test_domain) show setup arcs to their domain's clock in the
functional model. Inside the block each is bounded to 9.09 ns from its pin
without clock latency, which a Liberty arc cannot express, so these arcs hold
the clock latency and are no budget. The chip treats these inputs as
asynchronous.

The check times every model in a one-instance netlist against the flat
netlist with its SPEF, both with the written SDC of the same mode and corner.
The worst setup and hold slack of each clocked input, and the worst slack of
each output, must agree within 30 ps. The models' tables are interpolated
between the slews and loads at which they were characterized, and the SDC
drives the inputs with sky130_fd_sc_hd__buf_2 and loads the outputs with
20 fF. On R15 the largest difference was 11 ps (trig_code at the slow corner).

Constraints
~~~~~~~~~~~

Each mode has one SDC for each corner, written flat for the final layout. It
sources nothing and names the port budgets as plain numbers. The budgets of
*BALATON-EVR specification* count from the mean clock arrival at the block's
registers, and that arrival moves with the corner, so each file holds the
budgets moved by its corner's arrival. An input delay is its budget plus the
arrival, and an output delay its budget less it. As in sign-off, a -max delay
takes the late arrival and a -min delay the early one, at the register
nearest the mean. The header of each file lists these arrivals. For example,
on R15 the late clk_rx arrival at the slow corner was 1.421 ns, so the
rx_data input delay of 4.0 ns became 5.421 ns.

The check reads each SDC with the view netlist and SPEF in a plain timing
session. It must read without a warning, and its worst setup and hold slack
must lie within 150 ps of the figures of a sign-off report for the same mode
and corner. Sign-off extracts the parasitics again with its own extractor,
whose delays differ from the flow's by a few per cent on long nets and clock
branches. On R15 that moved the worst hold slack of the shift mode at the
typical corner by 58 ps, on the path from scan_in into the clk_rx domain,
whose scan_clk branch runs through three delay cells. On the first layout
after R15 it moved the worst recovery slack at the slow corner by 96 ps, on
the reset net from the clk_evt reset synchronizer into the register file. A
fault in the SDC moves the slack by a clock arrival or more (1.3 ns for
rx_data at the slow corner).

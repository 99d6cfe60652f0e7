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

Integrating BALATON-EVR
=======================

BALATON-EVR is delivered as a flat hard block of 2915.02 by 2333.76 um with
eleven SRAMs inside. It needs the three functional clocks, their resets, the
permits, the fiber words, the ring and the test pins described in
*BALATON-EVR interface*. This page says what the chip around it must provide
and what the hand-off views hold. The clock, scan and at-speed figures come
from run R43, the build of release 1.7; a figure that names another run was
measured there and not again.

Clocks
------

clk_rx comes with the SerDes words on the west edge. clk_evt comes from the
jitter-cleaning PLL, which sits in the reserved south-east corner, and enters
on the south edge beside that corner. clk_ring is the ring master's 25 MHz
clock, and scan_clk the tester's 20 MHz clock. The three functional clocks are
asynchronous, and every crossing inside the block is synchronized, so the
chip must not time them against each other.

The port budgets count from the mean clock arrival at the registers that the
ports talk to, so the chip balances its own registers against that arrival.
The table gives it with the largest insertion delay of each domain. Early and
late are the arrival without and with the block's 5% derate.

.. list-table::
   :header-rows: 1

   * - Clock port
     - Corner
     - Mean arrival, early / late
     - Largest insertion delay
     - Skew
   * - clk_evt
     - slow
     - 3.672 / 4.059 ns
     - 4.234 ns
     - 0.427 ns
   * - clk_evt
     - typical
     - 2.083 / 2.302 ns
     - 2.410 ns
     - 0.252 ns
   * - clk_evt
     - fast
     - 1.414 / 1.563 ns
     - 1.639 ns
     - 0.173 ns
   * - clk_rx
     - slow
     - 1.266 / 1.400 ns
     - 1.415 ns
     - 0.016 ns
   * - clk_rx
     - typical
     - 0.688 / 0.761 ns
     - 0.774 ns
     - 0.013 ns
   * - clk_rx
     - fast
     - 0.459 / 0.508 ns
     - 0.521 ns
     - 0.014 ns
   * - clk_ring
     - slow, typical, fast
     - 1.057 / 1.168, 0.574 / 0.634, 0.386 / 0.426 ns
     -
     -
   * - scan_clk (shift)
     - slow, typical, fast
     - 4.955 / 5.476, 2.807 / 3.102, 1.889 / 2.087 ns
     - 5.654, 3.211, 2.166 ns
     -

The mean arrivals are those of the SDC files in the views, which list the
register that each is taken at. The PLL's lock output goes to evt_pll_locked.
The block flushes and refills its elastic buffer when lock drops and returns,
so the event-to-window latency is kept across a relock.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and
released inside the block through a two-flop synchronizer. A domain may be
reset alone, with the clocks running, for at least the length below.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Seen by the other domains
   * - rx_rst_n
     - 4 clk_rx cycles
     - Decoder, link state, the elastic buffer's write side
     - The read side stops and restarts after link-up at the same depth, so
       the latency is kept
   * - evt_rst_n
     - 16 clk_evt cycles
     - Timebase, slices, channels, orderer, register file, the buffer's read
       side
     - The ring node answers every access with an error until clk_evt is out
       of reset, about 140 ns after the pin rises. Trigger pins go low
   * - ring_rst_n
     - 4 clk_ring cycles
     - The ring node's own state
     - An access already taken by clk_evt completes. No frame is taken until
       the handshake is idle

The SRAM contents survive every reset. *BALATON-EVR specification*, section
Resets, gives the derivation and the rule for a write refused at reset.

Pins
----

The abstract LEF in the views is the reference for every pin's position and
layer. By edge:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
   * - West
     - rx_data[15:0], rx_k[1:0], clk_rx
     - met3
   * - North
     - trig_pulse[71:0], trig_code[431:0], in channel order from the west,
       each channel's pulse and six code bits together
     - met2
   * - South
     - ring_in_data, ring_in_valid, ring_out_data, ring_out_valid, clk_ring,
       ilk_permit[7:0], scan_in[15:0], scan_out[15:0], scan_en, scan_clk,
       test_mode, test_domain[1:0], the three resets, evt_pll_locked, and
       clk_evt beside the keep-out
     - met2

The trigger pins have 4.5 ns of output delay at 20 fF, the SerDes words 4.0
ns of input delay, the ring 16 ns in and 18 ns out and the scan pins 20 ns,
each counted from the mean arrival above. Inputs are budgeted for a
sky130_fd_sc_hd__buf_2 driver. ilk_permit, evt_pll_locked, the resets,
test_mode and test_domain are asynchronous or static.

Supplies and grid
-----------------

The block has one supply pair, VDD and VSS, for its cells and SRAMs. It has
met1 rails, vertical met4 straps (1.6 um at a 27.14 um pitch) and horizontal
met5 straps (1.6 um at 27.2 um), and the SRAMs join the grid on met5. The met5
straps are the block's VDD and VSS pins: the chip joins its grid to them on
met5, at the block's east and west edges where they end or by a ring around
the block. No strap enters the PLL corner. The static drop inside the block
at the typical corner is in the targets table of the README (an estimate,
each SRAM taken at 6 mW), and the chip's own drop adds to it within the 3%
per rail of the specification.

The south-east corner, 486.22 by 388.96 um, is kept free of cells, routing
and grid for the PLL. The abstract leaves it open on every layer.

Metal fill
----------

The GDS carries no metal fill, because the GDS merge leaves the database's
fill shapes out. The chip's fill step must cover the block, whose signal
wires use met1 to met4, and keep out of the PLL corner. The block was signed
off without fill, so the fill's coupling comes on top of its timing.

Test
----

Scan has 16 chains, one domain each, and the chain description in the views
gives their order.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Domain
     - Length
   * - 0
     - scan_in[0], scan_out[0]
     - clk_rx
     - 424
   * - 1
     - scan_in[1], scan_out[1]
     - clk_ring
     - 137
   * - 2
     - scan_in[2], scan_out[2]
     - clk_evt
     - 1,801
   * - 3 to 14
     - scan_in[14:3], scan_out[14:3]
     - clk_evt
     - 1,801 each, but 1,802 in chain 8
   * - 15
     - scan_in[15], scan_out[15]
     - clk_evt
     - 1,802

In shift mode (test_mode and scan_en high) every chain shifts on scan_clk.
scan_en has 20 ns of input budget against scan_clk, and the layout
constraints time it to every flop and clock-gate test pin within 30 ns, so it
has settled everywhere before the launch pulse. test_mode and test_domain
must be static during a pattern. They may change only while scan_clk and
clk_ring are held low from 80 ns before the change until 80 ns after it and
clk_rx and clk_evt run. The fast controllers take test_mode through a
synchronizer, so every clk_rx and clk_evt pulse is whole or absent across
the change (*BALATON-EVR specification*, section Test modes and clock
controllers).

In capture, test_domain selects the one domain that receives clock pulses
(1 for clk_rx, 2 for clk_evt, 0 for the ring node on one scan_clk pulse), so
no pattern launches and captures across domains. After scan_en falls, the
selected fast controller synchronizes the fall, waits 8 of its own cycles
and passes exactly two pulses 9.09 ns apart. The at-speed results in the
views give an example for each fast domain: on the final netlist at the slow
corner, the clk_rx launch pulse came 98.5 ns after scan_en fell and the
clk_evt one 110.6 ns after (run R43).

The register file's slice readback is timed over two cycles (see
*BALATON-EVR specification*, section Register file readback timing), so an
at-speed transition pattern must not expect u_regfile.slice_read to capture
a value launched from u_regfile.slice_select one cycle earlier. Pattern
generation should mask the 32 slice_read registers as capture points in
clk_evt at-speed patterns.

Spare cells
-----------

Release 1.7's layout holds 2,403 spare cells (25,416 um2, 1.6% of the
standard-cell area) for metal-only changes, in 331 groups over the
channel band, the orderer strip, the south band and the decoder. A group is
a tie cell and two inv_2, two buf_2, two nand2_2, two nor2_2, a mux2_2 and
an a21oi_2. Every group of the orderer strip and the south band also holds
two sdfrtp_1 scan flops, and some groups there hold only the tie cell and
the two flops, so that every register of those regions lies within 100 um
of a free one (at most 93.9 um, u_orderer.u_fired_queue.entry[3020]). The
channel band and the decoder have four dfrtp_1 reset flops, and every
region has one sdlclkp_1 clock gate. The flops and clock gates hang on the
root of their domain's clock tree. Inputs are tied to the group's tie cell
and outputs are open. Their names start with ``spare_<region>_<group>_``,
and *BALATON-EVR specification*, section Spare cells, gives the plan. They
are in the netlist, the GDS and the LVS of the release.

The layout carries no routing obstruction over the spares. Some spare pins
are covered by other nets' met1, as in releases 1.1 to 1.3, and an ECO that
uses such a pin must route the covering net again. ``make own-checks``
counts them and names the first ones (build/flow/checks/spare_reach.log). Releases 1.1
to 1.3 hold 2,319 spare cells (14,335 um2) in 209 groups, and release 1.3
used 21 gates of the south band's groups.

Release 1.7
-----------

Release 1.7 is a new base-layer layout, built whole from the sources of
commit 2a2c770 (run R43). Its RTL is release 1.6's; the clk_evt tree's
dense taps are split, so the clock arrivals above are new. The outline, the
PLL corner, the supply straps and the edge and layer of each pin are those
of release 1.6, and every view must again be taken anew and as a set.
clk_evt's largest insertion delay at ss is 4.234 ns, against 4.444 ns in
release 1.6, and its late mean arrival is 4.059 ns, against 4.265 ns.
u_regfile.permit_down is still flop 1,547 of chain 2.

Release 1.6
-----------

Release 1.6 is a new base-layer layout, built whole from the sources of
commit cedb751 (run R41). Its RTL differs from release 1.5's only in the
fast clock controllers, which take test_mode through a synchronizer, so the
rules for changing test_mode above are new. The outline, the PLL corner,
the supply straps and the edge and layer of each pin are those of release
1.5, and every view must again be taken anew and as a set. clk_evt's
largest insertion delay at ss is 4.444 ns, within the requirements' 4.5 ns,
and its late mean arrival is 4.265 ns, against 4.396 ns in release 1.5.
u_regfile.permit_down is flop 1,547 of chain 2.

Release 1.5
-----------

Release 1.5 is a new base-layer layout, built whole from the sources of
commit 6ca536b (run R38), with four RTL faults of release 1.4 mended. The
outline, the PLL corner, the supply straps and the edge and layer of each
pin are those of release 1.4, and every view must again be taken anew and
as a set. clk_evt's late mean arrival at ss is 4.396 ns, against 4.168 ns
in release 1.4, and its largest insertion delay, 4.585 ns at slice 2's
SRAM clocks, exceeds the 4.5 ns of the requirements. u_regfile.permit_down
is flop 321 of chain 3, and chains 8 and 15 hold one flop more (1,802).

For the ring master the changes are at the ports. A DISARM that meets a
start event is either taken with no window or refused with the error bit
while the shot runs, never answered as taken while the shot runs. An access
that clk_evt has just performed when evt_rst_n is asserted is answered with
its own result or with the error bit and data 0. A write to an ENTRY at the
moment of a reset either completes at its own address or does not take
place (*BALATON-EVR interface*, section Access rules, and *BALATON-EVR
specification*, section Resets).

Release 1.4
-----------

Release 1.4 is a new base-layer layout, built whole from the sources of
commit df4f54c (run R36), with STATUS[7] in the RTL, the corrected spare
plan above and a clk_evt tree whose spine follows the channels. The outline,
the PLL corner, the supply straps and the edge and layer of each pin are
those of release 1.1; the cells, the wires and the pins' places along their
edges come from this layout's placement and routing, so every view must be
taken anew and as a set: GDS, LEF, netlist, SPEF, Liberty and SDC. The chip
balances its clocks against the arrivals in the table above, which moved
with the new tree: clk_evt's late mean arrival at ss is 4.168 ns, against
4.265 ns in releases 1.1 and 1.3. The STATUS[7] register,
u_regfile.permit_down, is flop 310 of chain 3; the chains are stitched by
place, and chain 15 now holds the one flop more (1,802).

Release 1.3
-----------

Release 1.3 adds STATUS[7], permit down in shot (*BALATON-EVR interface*,
section Permit down in shot), as an ECO on release 1.1's layout. The ports,
the pins, the outline, the supply straps and the clock trees are those of
release 1.1, so the chip's floorplan, grid and clock balance stand. The
new register is one more sink of a clk_evt leaf, and the clk_evt insertion
and skew at every corner are release 1.1's to the picosecond. Release 1.3
builds from commit e420acb. From release 1.4, STATUS[7] is in the sources
and the whole layout is built with it.

The change uses 21 spare gates of the south band (groups 000, 001, 002,
004 and 009) and two new cells in place of fill: the register,
u_regfile.permit_down$_DFFE_PP0P_ (sdfrtp_2) at (213.0, 337.3) um, and the
readback mux eco_status_read_mux (mux2_2) at (219.0, 261.1) um. The
register sits between u_orderer.log_count_q[6] and
gen_slice[2].u_slice.window_count[17] in scan chain 2, which grows to
1,802 flops.

A layer-by-layer XOR of release 1.1's GDS with release 1.3's
(``make gds-xor`` at commit e420acb) gives the masks that change:

.. list-table::
   :header-rows: 1

   * - Layers
     - Release 1.3
   * - met4, via3, met5, via4, and every layer above
     - unchanged
   * - mcon, met1, via, met2, via2, met3
     - changed, by the 49 nets of the change
   * - nwell, diff, poly, licon1, li1, nsdm, psdm, npc
     - changed at the two new cells and the fill around them
   * - Every other layer (hvtp, tap and the SRAMs' own layers among them)
     - unchanged

The pin, label and text datatypes of li1 and met1 and the cell boundary
layer change with the cells. A metal-only release would have kept the
base layers; *BALATON-EVR specification*, section Spare cells, says why
the south band's spares could not make the register.

Every view is written again from the ECO's layout and must be taken as a
set: GDS, LEF, netlist, SPEF, Liberty and SDC. The LEF's pins and
obstructions are release 1.1's.

What rests on the SRAM's typical view
-------------------------------------

The SRAM (sky130_sram_2kbyte_1rw1r_32x512_8) has a Liberty view at the
typical corner only. Every timing figure on a path into or out of an SRAM,
at every corner, uses that view derated by 10%, and the power and IR-drop
figures use its typical power. These figures are estimates, and so are the
block's Liberty arcs that pass an SRAM.

Known limits
------------

* The worst permit cut, every channel of every slice firing every cycle at
  coarse 15 and width 1 when one permit falls, gives 171 cut records within
  about 20 cycles, more than the cut queue of 128 holds. The run
  ``test=cut_burst`` logs 145 of them and drops 26, with 53 fired records of
  the cut pulses. Every drop is counted in LOG_DROP, so software must read
  LOG_DROP with the log (review item R3-3).
* The slice readback is timed over two cycles, as above.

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
20 fF. On R20 the largest difference was 11 ps (trig_pulse[32] at the slow
corner).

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
on R20 the late clk_rx arrival at the slow corner was 1.412 ns, so the
rx_data input delay of 4.0 ns became 5.412 ns.

The check reads each SDC with the view netlist and SPEF in a plain timing
session. It must read without a warning, and its worst setup and hold slack
must lie within 150 ps of the figures of a sign-off report for the same mode
and corner. The SPEF of the views comes from the extractor that sign-off runs,
and on R20 the two agreed within 32 ps (setup at the slow corner) and within 7
ps on hold. The rest is the timer: sign-off times in OpenSTA, the check in the
flow's own timer. The tolerance dates from runs before R18, when the flow's
SPEF came from the router's extractor and differed from sign-off's by up to 96
ps on the clk_evt reset net (run R16). A fault in the SDC moves the slack by a
clock arrival or more (1.3 ns for rx_data at the slow corner).

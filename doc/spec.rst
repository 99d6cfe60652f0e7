BALATON-EVR specification
=========================

BALATON-EVR is the trigger engine of the facility timing chip. It receives the
decoded fiber timing stream, opens a shot window on an event from that stream,
and during the window fires up to 72 trigger channels at cycle offsets that
software has loaded into time-sorted queues. Every fired queue entry, every
suppressed trigger and every pulse cut at the output is written into a 64-bit
shot log that software reads back after the shot.

The block is built flat in sky130hd at 110 MHz (ss_100C_1v60), with ``SLICES``
queue slices of eight channels each. The plan allows 7 to 13 slices and
planned 12. The first synthesis gave 93,400 cells at 12 slices and about
6,060 cells a slice, so ``SLICES`` is 9, which comes nearest the planned
76,000 cells (75,200, see the run record of the slice count). The block then
has 72 channels and holds ``SLICES + 2`` = 11 SRAMs of type
sky130_sram_2kbyte_1rw1r_32x512_8.
The ports and the register map are given in *BALATON-EVR interface*, and the
review findings in *BALATON-EVR design review*.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - Stream decoder
     - clk_rx
     - Registers each word, finds the comma, declares link-up, extracts event
       codes and frames timestamp and shot-window messages with their CRC-16
   * - Elastic buffer
     - clk_rx to clk_evt
     - 16-word FIFO with Gray pointers, run at a fixed fill D
   * - Timebase
     - clk_evt
     - Timestamp, shot state, window count and the window-start pulse
   * - Queue slice (x SLICES)
     - clk_evt
     - One SRAM of entries, prefetch, head compare, the configuration of its
       eight channels and the decision for each channel
   * - Trigger channel (x 8 SLICES)
     - clk_evt
     - Fine and coarse trim, width counter, output permit check, pins
   * - Interlock gate
     - clk_evt
     - Synchronizes the eight permits and distributes them
   * - Event orderer
     - clk_evt
     - Sorts each cycle's fired entries, queues them with the cut reports and
       writes one record per cycle into the two log SRAMs
   * - Register ring node
     - clk_ring
     - Ring frames in and out, register accesses handed to clk_evt
   * - Register file
     - clk_evt
     - Configuration, status, counters and the readback path
   * - Clock controllers
     - clk_rx, clk_evt
     - Functional clock, scan shift clock and the two at-speed capture pulses

Normal operation
----------------

A shot goes through four states, which the timebase keeps and STATUS shows.

.. list-table::
   :header-rows: 1

   * - State
     - Entered when
     - What is allowed
   * - idle
     - After evt_rst_n, or by DISARM from armed
     - Queue and channel writes, no log readback
   * - armed
     - ARM written in idle or closed
     - Channel writes. The slices prefetch their first entries, and the shot
       waits for a shot-window message and then its start event
   * - open
     - The start event arrives while armed and announced
     - Nothing that the window reads can be written. Lasts the 2^18 window
       cycles and the drain that follows
   * - closed
     - The drain has ended and the orderer is empty
     - Log readback, queue and channel writes, ARM for the next shot

Between shots, software writes the entries of each slice and the channel
configuration over the ring, then writes ARM. ARM empties the log (LOG_COUNT
reads 0) and clears the shot counters. A shot-window message from the stream
then announces the shot number and the start event code, and the next event
word with that code opens the window. After the window, the drain and the
last log write, the shot is closed and the log can be read.

Fiber stream
------------

The SerDes delivers one 16-bit word per clk_rx cycle with two K flags. The low
byte is ``rx_data[7:0]`` with ``rx_k[0]`` and the high byte is
``rx_data[15:8]`` with ``rx_k[1]``.

.. list-table::
   :header-rows: 1

   * - Word
     - rx_k
     - rx_data
     - Meaning
   * - Comma
     - x1
     - low byte 8'hBC (K28.5)
     - Alignment and idle. Skipped everywhere, also inside a message
   * - Message start
     - 01
     - low byte 8'h5C (K28.2), high byte the message type
     - Starts a message
   * - Data word
     - 00
     - low byte event code, high byte distributed bus
     - Outside a message: an event if the code is not 0. Inside: payload
   * - Other K word
     - any other
     - any
     - Aborts a message in progress (counted as a message error)

The high byte of a data word outside a message is not used. The link is up
after four commas in which no gap between two commas is longer than 255 words.
It goes down when 256 consecutive words hold no comma. Each fall of the link
is counted in LINK_STATUS, whatever its cause, so a rx_rst_n during link-up
counts too. The count is kept in clk_evt and survives rx_rst_n. While the link is down, nothing is decoded.

Two message types are defined. Each is its start word, its payload words and
one CRC word. The CRC is CRC-16/CCITT-FALSE (polynomial 0x1021, initial value
0xFFFF, no reflection, no final XOR) over the type byte and then the payload
bytes, high byte of each word first. The CRC word carries the CRC value.

.. list-table::
   :header-rows: 1

   * - Type
     - Payload words
     - Action when the CRC matches
   * - 8'h01 timestamp
     - ts[47:32], ts[31:16], ts[15:0]
     - The timestamp is set so that it equals ts four cycles after the CRC
       word reaches the timebase
   * - 8'h02 shot window
     - shot number[15:0], {8'h00, start code}
     - In armed: the shot number and start code are stored and the shot is
       announced. In other states the message has no effect. The high byte
       of the second payload word is ignored

A message with a wrong CRC, an unknown type or an abort has no effect and is
counted as a message error. The length of an unknown type is not known, so
the words after its start word are decoded as if outside a message. A
message start inside a message counts one error for the old message and
begins the new one. A message cut short by a loss of the link is dropped
without an error, since the loss is counted already. For example, the word sequence
``{01,5C02} {00,0007} {00,0021} {00,crc}`` announces shot 7 with start code
8'h21, where crc is the CRC over the bytes 02 00 07 00 21.

A start event with code 0 cannot exist, because code 0 means no event.

Elastic buffer
--------------

Every decoded word crosses into clk_evt through a 16-word FIFO with Gray-coded
pointers, so every word, commas included, takes the same time through it. The
read side starts when the write side is running, the link is up and
evt_pll_locked is high (after a two-flop synchronizer). It waits until it sees
a fill of D words and then reads one word every cycle. D comes from EB_CFG
(default 8) and is taken when the buffer starts. D is 4 to 11. The read
side sees the write pointer up to three words late (two synchronizer flops
and one period of wire), so the largest fill it allows, D + 1 = 12, can be 15
in fact, which is the most that 16 words hold before the writer reaches the
word being read.

The buffer is flushed and restarted, which again waits for a fill of D, when:

* the fill seen by the read side leaves D - 1 to D + 1,
* evt_pll_locked falls (it restarts once the input is high again),
* the write side stops because clk_rx is reset or the link goes down.

Each restart after running is counted in EB_STATUS, at the moment the buffer
stops. When clk_rx is reset, the read side goes on reading words written
before the reset for up to three clk_evt cycles, until it sees the write
side's running flag fall. The words of a flush are lost, so an event that
falls into a restart is lost too. A message that loses a payload word or its
CRC word in a restart has no effect and is not counted as a message error. One
that loses only its start word arrives whole and takes effect.

The event-to-window latency, from the start event word at the pins to the
first window cycle, is therefore D plus a fixed number of cycles, plus the
fraction that the clock phase adds. A relock at the same phase and a reset of
clk_rx leave it unchanged, since the buffer restarts at D, and so does a
whole-cycle slip of clk_evt that comes with a fall of evt_pll_locked or takes
the fill outside D - 1 to D + 1. A one-cycle slip with evt_pll_locked high
that keeps the fill inside that band leaves the buffer running and moves the
latency by that cycle, so every trigger comes one clk_evt cycle earlier or
later.

Timebase
--------

The timestamp is a 48-bit count of clk_evt cycles. It is 0 in the cycle after
the second rising edge of clk_evt that follows the release of evt_rst_n, and
adds one at each edge after that, so it is n - 2 in the cycle after the n-th
edge. A timestamp message sets it as described above.

The window count is 0 in the first window cycle W0 and adds one per cycle.
The window is open while the count is below 2^18. TS_START holds the timestamp
of W0, and W0 comes four cycles after the start event reaches the timebase. A
start event word that follows the CRC word of a timestamp message by n words
gives TS_START = ts + n, because both words take the same path.

A shot-window message (its CRC word) or a start event is judged by the state
that STATUS[1:0] shows in the cycle in which it reaches the timebase. So one
that reaches it in the cycle in which DISARM takes effect, the last cycle that
reads armed, has no effect.

The window's last match cycle is 2^18 - 1. The shot then stays open for a
drain of 320 more cycles, until the window count reaches 2^18 + 320, and
enters closed in the first cycle after that in which the orderer reports its
pipeline and both queues empty. The latest pulse of a window starts at
2^18 - 1 + 20 and, at width 255, ends at 2^18 + 274, and its cut report
reaches the orderer a few cycles after its start. So when the shot closes,
every pin is low, every channel's overlap state has run out and every record
of the window is in the orderer before its empty flag is read. Log readback
therefore always sees the final log, and a CHAN write in closed never meets a
pulse.

Queue slices
------------

Slice s owns channels 8s to 8s + 7 and one SRAM of up to 512 entries.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [17:0]
     - Offset, the window count at which the entry fires
   * - [23:18]
     - Vernier, the 6-bit fine delay code
   * - [31:24]
     - Channel mask, bit k for channel 8s + k

On ARM the slice starts at entry 0 and keeps a prefetch queue of three
entries. It fetches the next entry in each cycle in which fewer than three
entries are queued or being read, or in which the head entry fires, and checks
each entry two cycles after its read. The list ends at the first entry whose
mask is 0, or after entry 511. Offsets must rise strictly. An entry whose
offset is not above the previous accepted entry's offset is skipped without
firing and counted in ORDER_ERR, with a sticky flag for its slice, and the
slice goes on with the next entry. An entry is late if the window is open and
its offset is not above the window count in the cycle of its check, and a
late entry is skipped and counted in the same way. Each skipped entry costs a
read, so the entries behind it can be late. For example, entries at 100 to
105, three non-rising entries and then 106 to 109 and 200 fire seven entries
and count seven errors. Entries at 829, 830 and 832, a non-rising 119 and then
833 to 837 fire 829, 830, 832 and 833, and 834 to 837 are late. Entries not
checked by the last window cycle are neither fired nor counted.

The match cycle M is the cycle in which the slice's own copy of the window
count equals the head entry's offset while the window is open. A slice can
fire in every cycle. The slices, the timebase and the orderer start their
window counts from one window-start pulse through the same number of
registers, so they agree in every cycle.

Decision and trigger channels
-----------------------------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - M
     - Head compare true, the fire register loads at the end of M
   * - M+1
     - Decision for each channel in the mask
   * - M+2
     - Channel input register in the channel band
   * - M+3
     - Coarse delay. At zero delay the pulse goes straight to the output
       register
   * - M+4+d
     - The pulse and its code are at the pins

Each channel has one configuration register, in its slice: width w (8 bits),
coarse trim (4 bits), fine trim f (6 bits), interlock class (3 bits) and
enable. The fine trim is added to the entry's vernier v modulo 64, and the
carry adds one cycle, so the code is (v + f) mod 64 and the delay is
d = coarse + carry, from 0 to 16. The pin is high for w cycles from cycle
P = M + 4 + d, with the code on the channel's trig_code pins in the same
cycles. A width of 0 acts as 1. Between pulses the code pins are 0.

The latency from the match cycle to the pin is 4 cycles at zero trim (36.4 ns)
and is the same on every channel, because every channel has the same
registers.

At M+1 the slice decides each channel whose mask bit is set, in this order:

#. a disabled channel ignores the entry, and the record shows nothing for it,
#. if the permit of the channel's class is low, the trigger is suppressed for
   the permit,
#. if P is earlier than P' + w' + 1, where P' and w' belong to the channel's
   previous accepted pulse, the trigger is suppressed for overlap (one idle
   cycle must separate two pulses),
#. otherwise it fires, and becomes the channel's previous accepted pulse.

A pulse that is later cut at the output still counts as accepted, because the
decision cannot know about the cut. For example, with width 5 and zero trim,
entries at offsets 1000 and 1002 on one channel give a pulse from 1004 to
1008, and the second entry is suppressed for overlap. At offset 1006 it fires
at 1010.

The output register checks the class's permit again when it loads the first
cycle of a pulse. If the permit is low there, the pulse is cut: the pin stays
low for the whole pulse and the cut is reported to the orderer. A pulse that
has started always completes its width.

Interlock gate
--------------

Each ilk_permit bit passes through a two-flop synchronizer placed at the
channel band. The output checks use the synchronizer's second stage, and the
decisions use it one register later. A permit change that meets the setup time
of clk_evt edge e is seen by the output check at edge e + 2 and by the
decision at edge e + 3. The reaction time, from a permit falling at its pin to
the last pulse that can still start, is therefore the synchronizer depth plus
one cycle: at most 3 cycles (27.3 ns). A pulse decided before the fall reaches
the output check is cut, which the bench checks against the log.

From release 1.3 the register file also keeps STATUS[7], permit down in shot.
It is set after any armed or open cycle in which a synchronized permit (the
value that PERMIT reads) is low, and holds until the next accepted ARM clears
it in the first armed cycle, where the shot's log counters clear. A permit
low in that cycle sets it again, since the set wins. evt_rst_n clears it.
*BALATON-EVR interface* gives the cycles exactly. The register file takes
the permits at the synchronizer's output, as PERMIT does, so the bit follows
the same synchronizer delay as the output checks.

Event orderer and shot log
--------------------------

Each cycle, every slice that fired in M hands the orderer one record at M+2
with its vernier and its three channel masks. A matched entry gives a record
even when none of its channels fires, for example when every channel in its
mask is disabled. The orderer sorts the records of
one cycle by vernier and then by slice, both ascending, and appends them in
that order to the fired queue, which holds at least 128 records. It stamps
the offset from its own window count. Cut reports from the channel band are
merged per slice and cycle into one cut record with an 8-bit channel mask and
go into a separate cut queue of 128 records, in slice order within one
cycle. One permit fall with every slice carrying one burst at eight different
trims causes at most 8 x SLICES = 72 cut records, so the queue holds them
all. The worst case is larger. A slice that fires every cycle at delay 16
with width 1 has the pulses of 19 match cycles pending when a permit falls
(the output check sees the fall one cycle before the decision does), one cut
record each, so one fall under every slice gives 171 cut records within
about 20 cycles. The testbench run ``test=cut_burst`` drives exactly this
case. Of the 171 cut records, 145 are logged and 26 dropped, and the fired
queue, which the writer serves only while the cut queue is empty, drops 53
fired records of the same cut pulses. Every dropped record is counted in
LOG_DROP by kind, so software knows that the log is incomplete, and every
pulse that reached a pin has its fired record in the log. A queue of 256
records would hold the cut records but costs about 6,700 cells, which takes
the outline over 7 mm2.

A log writer takes one record per cycle, from the cut queue when it is not
empty and otherwise from the fired queue, and writes it into the two log SRAMs
at the address given by the record count. Within each kind the log is in the
order above. The interleaving between the kinds depends on arrival and is not
specified. The log holds 512 records.

A record is dropped and counted in LOG_DROP, by kind, when its queue is full
(the records of a cycle that do not fit are the last ones in sort order), or
when it reaches a full log. LOG_BUSY counts the cycles in which a record
waits at the writer and the log is not full, so LOG_COUNT / LOG_BUSY is the
log rate (1.0 by design).

Fired record, bit 63 = 0:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [62:59]
     - Slice
   * - [58:41]
     - Offset (the match cycle's window count)
   * - [40:35]
     - Vernier
   * - [34:27]
     - Fired channels
   * - [26:19]
     - Channels suppressed for the permit
   * - [18:11]
     - Channels suppressed for overlap
   * - [10:0]
     - Shot number, low 11 bits

Cut record, bit 63 = 1:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [62:59]
     - Slice
   * - [58:40]
     - Window count of the cycle P in which the pulse would have started
       (19 bits, since P can lie up to 20 cycles past the window)
   * - [39:32]
     - Cut channels
   * - [31:11]
     - 0
   * - [10:0]
     - Shot number, low 11 bits

The orderer reports empty when its sorting pipeline, both queues and the
writer hold nothing.

Register ring and handshake
---------------------------

The ring carries 8-byte frames on ring_in_data with ring_in_valid high in
consecutive clk_ring cycles: hop count, command, address[15:8], address[7:0],
data[31:24], data[23:16], data[15:8] and data[7:0]. The command is 8'h01 for
a write and 8'h02 for a read. Bit 7 of the command marks a response and bit 6
an error.

A frame with the response bit set, or a hop count other than 0, is forwarded
two clk_ring cycles later, with the hop count decreased by one if it was not a
response. The node needs the second cycle because only the command byte tells
a response from a request, and it keeps every path from ring_in to ring_out
registered. A request with hop count 0 is for this node. The node executes it and
then sends the response frame, with the response bit set, the error bit for a
refused access and the read data (or the written data) in the data bytes. The
ring master keeps one frame in flight. A gap in ring_in_valid ends a frame,
and the bytes after the gap are taken as a new frame. A forwarded frame leaves
byte by byte, so one cut short leaves cut, and an own frame with a gap is not
executed. A frame that arrives while the node executes or responds is
dropped.

The node hands each access to clk_evt over a four-phase request and
acknowledge handshake. The address, data and command registers on the
clk_ring side have no reset and are loaded only while the request is low and
the synchronized acknowledge is low, so they are stable whenever clk_evt can
see a request. The clk_evt side performs one access for each rising request,
holds the read data stable while its acknowledge is high, and takes a request
only after it has seen the request low once since its own reset. The ring
side captures the read data when the synchronized acknowledge is high. The
acknowledge synchronizer on the clk_ring side has no reset, so after a ring
reset it still shows whether clk_evt is finishing an old access.

The outcome of each access that meets another user of its register or SRAM
is given in *BALATON-EVR interface*, section Access rules.

Resets
------

Each domain has its own reset, asserted asynchronously and released through a
two-flop reset synchronizer. In test mode the synchronizer is bypassed so that
the reset pin acts directly.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Effect on the other domains
     - Minimum length
   * - rx_rst_n
     - Decoder, link state, the buffer's write side
     - The read side stops when it sees the write side's running flag fall
       (see Elastic buffer) and restarts after link-up at the same D, so
       latency is kept
     - 4 clk_rx cycles
   * - evt_rst_n
     - Timebase (to idle), slices, channels, orderer, register file, the
       buffer's read side, the clk_evt side of the handshake
     - The ring node answers every access with an error while it sees clk_evt
       in reset, and aborts an access in progress with an error (see below
       for one that clk_evt has just performed). Pins go low
     - 16 clk_evt cycles
   * - ring_rst_n
     - Ring node state (not the handshake's address and data registers)
     - An access already seen by clk_evt completes with the held address and
       data, or was never seen. No frame is taken until the handshake is idle.
       A frame that the node is sending is cut, and the master repeats an
       access whose response was cut
     - 4 clk_ring cycles

The lengths follow from what each reset must clear. clk_evt must stay in
reset long enough for the ring node's synchronizer to see it (3 clk_ring
cycles, 120 ns, is 14 clk_evt cycles, rounded up to 16). An access in flight
on the clk_evt side needs up to 2 cycles of synchronizer and 8 of access
before its acknowledge, about 90 ns, which is longer than a short ring reset.
So after a ring reset the node takes no frame until its synchronized
acknowledge has been low for 3 clk_ring cycles in a row, and the 4 cycles of
ring_rst_n only have to clear the node's own pipeline. A rx reset of 4 cycles
is longer than the two cycles that the read side's synchronizer needs.

An access that clk_evt has already performed when evt_rst_n is asserted
loses its acknowledge with the reset. The acknowledge data have no reset, so
the ring node answers such an access with its own result if its synchronizer
still shows the acknowledge, and otherwise with the error bit and data 0. A
read is never answered without the error bit with data that the register did
not hold. An ENTRY write answered with the error bit may have taken effect,
since the SRAM contents survive the reset. Software repeats a refused write,
which is safe because every write is idempotent. After evt_rst_n rises, the node
refuses accesses until it sees clk_evt alive again, for up to 2 clk_evt and
3 clk_ring cycles (about 140 ns), and these refusals are not counted.

No port accepts a transfer while the logic behind it is in reset. The SRAM
contents survive every reset. Storage that is always written before it is
read has no reset: the entries of the orderer's queues and of the elastic
buffer, and the registers that capture SRAM read data. Their pointers and
valid flags are reset.

A reset reaches the registers of its domain at slightly different times, so
at every write port of storage that keeps its contents through a reset only
the enable is cleared at once. The address, data and write registers in front
of the slice and log SRAMs and the decoder's output word have no reset, and
the elastic buffer's write count and pointer clear at the next clk_rx edge. A
reset asserted at a write edge therefore lets that write complete at its own
address with its own data, or stops it.

Test modes and clock controllers
--------------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks at the flops
   * - func
     - 0
     - 0
     - clk_rx, clk_evt, clk_ring
   * - shift
     - 1
     - 1
     - scan_clk everywhere
   * - capture
     - 1
     - 0
     - test_domain 1: two clk_rx pulses. 2: two clk_evt pulses. 0: one
       scan_clk pulse to the ring node. scan_clk stays low at 1 and 2

Each fast domain has a controller with one library clock gate on its fast
clock and one on scan_clk, and an OR of the two gated clocks. The ring domain
has the same mux without the pulse logic. The fast gate is enabled in
functional mode and during the capture window. Its own flops run on the fast
clock and are not scanned, and the window's flops are held clear while
scan_en is high.

The capture window follows the fall of scan_en, synchronized by two flops in
the fast domain. Once the second flop shows scan_en low, the controller counts
8 fast cycles (72.7 ns), and the launch pulse is the fast edge after those,
9 periods after the second flop fell. Exactly two pulses pass, launch and
capture, and only when test_domain selects the controller. The ring domain's
mux passes scan_clk in capture only when test_domain is 0.
The layout constraints time scan_en to every flop and clock-gate test pin
within 30 ns of its port (the shift budget), so it has settled everywhere
before the launch pulse. Sign-off's shift mode holds scan_en by case
analysis and does not time it.

test_mode and test_domain stay constant during a pattern. Outside a pattern
they may change only while scan_clk and clk_ring are held low from 80 ns
before the change until 80 ns after it, and while clk_rx and clk_evt run,
because each controller ORs two independently gated clocks. Each fast
controller takes test_mode through a two-flop synchronizer on its own fast
clock, and its fast gate and capture window use the synchronized value, so
the gate's enable changes only just after a rising edge of the clock that it
gates. Every clk_rx and clk_evt pulse is therefore whole or absent across a
mode change. A change that reaches the synchronizer inside the setup window
of an edge can leave its first stage to settle for a cycle, so the gate
passes its last pulse of the old mode within two periods, the setup window
and a high phase (23 ns), and takes the new mode from the next rising edge,
within 28 ns. The layout bounds the path from the pin to the synchronizer at
50 ns, so both happen within 78 ns of the change at the pin, while scan_clk
is still low. A fast clock that is stopped at a change still passes its
first two pulses in the old mode when it starts again, so it must start
before the next pattern.

The scan_clk gates and the clk_ring gate take test_mode without a
synchronizer, since their clocks are low around a change and a latch gate
takes a new enable cleanly while its clock is low. A synchronizer on
clk_ring would hold the old mode for up to three clk_ring periods (120 ns),
longer than the 80 ns. In test mode the ring node runs on scan_clk and needs
no clk_ring.

Paths between domains are not captured at speed, because in one capture only
one domain receives a clock.

Scan uses 16 chains: chain 0 in clk_rx, chain 1 in clk_ring and chains 2 to 15
in clk_evt. No chain crosses a domain or ends on a synchronizer's first stage.

Clock gating
------------

This design gates no register bank. A register with a load enable holds its
value through a hold multiplexer or an enable flop, and every flop is
clocked in every cycle, which is where most of the block's power goes: in
release 1.1 the registers' clock pins take 136 mW and the clock tree 72 mW of
343 mW. *R27 Register bank load rates* measures how often each bank loads in
the sustained workload: every bank with an enable loads in under 7% of its
cycles, and the orderer's 256 queue entries (9,600 flops) in under 0.01%.

Gating those banks with the kit's clock gate behind ``evr_clock_gate`` was
planned, reviewed and built for release 1.2, and is not in this design. The
gated RTL and its layout flow stand in commits f705594 to 611028f. Its best
layouts did not close:

* The clk_evt tree reached 4.6 to 4.8 ns of insertion at the slow corner,
  against the 4.5 ns limit. A gate adds 0.35 to 0.5 ns to its branch, and
  even with the orderer's gates on a branch of their own from the trunk's
  root, the H-tree's own taps came out later than in release 1.1 once routed.
* A gate copied for a group of 12 flops that lie up to 240 um apart drives
  its flops with up to 373 ps of slew at the typical corner, against 150 ps.
* The RTL-to-netlist proof found no partner for the latches of the gate
  copies and gave no answer.
* Sign-off's RTL check reads the queue storage, written entry by entry from
  128 gated processes, as a memory that it cannot read.

*R28 Clock trees with gated banks* and *R29 Layout of the gated design*
record the trials and their causes, and the fifth review in *BALATON-EVR
design review* the faults found in the plan.

Floorplan and clocking
----------------------

The floorplan follows the data flow from the SRAMs north to the trigger pins.
The 9 slice SRAMs stand at R0 in three columns of three, slice s in column
s / 3 and row s mod 3. The two log SRAMs stand side by side at R180 in a
south band west of the keep-out, so that port 0 faces the orderer above them
and port 1 faces the register file below. The channels inside the slice
array carry wires only: a soft blockage keeps logic out of them, and each
slice's control logic is placed in the channel band along the north edge,
next to its eight channels. The orderer takes the strip east of the slice
array above the keep-out, and the south band holds the timebase, interlock
gate, register file and ring node, with the decoder in the south-west corner
by the rx pins.

The channels are sized from the wires that cross them, at about 2.0 tracks
per micron across a vertical channel (met2 and met4) and 2.9 along a row
channel (met1 and met3), used to 80%. About 550 wires cross the row-0 line
(port 1 of the six upper SRAMs at 42 wires each, port 0 and the configuration
buses), which needs 340 um of vertical channel, and the array gives 460 um
(west 60, two of 200). A row channel carries about 120 wires and needs 52 um
(60 given), and the channel between the log SRAMs and row 2 carries about 150
and needs 65 um (80 given). This arrangement is the plan's alternative. The
first one, with the log SRAMs in an east column and slice logic between the
SRAM rows, overflowed global routing by 151,246 tracks (run R02).

Utilization is standard-cell area, taps and fillers not counted, over the
area open to the placer, which is the core less the SRAMs with 10 um halos,
less the wire channels and less the keep-out (2.194 mm2). The floorplan and
our own utilization check use this one definition. The outline is the one
that puts the measured cell area, with scan flops, at 55% of that area, at
1.25 to 1. The outline grew from the 5.86 mm2 of the plan's rule to 6.80 mm2
(2915 by 2334 um) to make room for the channels, within the 7 mm2 limit. The
keep-out is one sixth of each side in the south-east corner and holds no
cells, no routing and no grid.

After routing the cells may fill at most 73% of the open area. The channel
band sets this limit. It holds the trigger channels and the slice control
logic under the north pins, it is where the trial routes overflow most (run
R08), and the placer fills it to about the block's mean. In run R15 the
block is at 71.6% after routing and the band at 71.9%, with its densest
50 um bins at 88%, and the layout has no router or deck violation. The band
has not been shown to route much denser, so the limit adds to 71.6% only the
growth that a routed layout can still take within the targets, the hold
buffers of at most 2% of the cell area: 71.6% x 1.02 = 73.0%. A layout above
it must route clean before the limit is derived again from it.

No 50 um bin may hold more than 90% of its open area in cells after
routing, and the routed signal wire stays under 7.95 m, release 1.1's
figure. Global placement ends with about a tenth of the cell area over its
target density, and each repair adds to the crowded bins, so the flow
spreads them three times: after detailed placement, after the clock trees
and before detailed routing, every bin over 85%, 87% and 88% in turn has
its cells padded by a site on each side for one legalization, until none is
over. The ECO rounds then add about a point.

Some cells move far after global placement. Detailed placement moves a cell
left over an SRAM to the SRAM's edge, up to 400 um, so the scan chains, the
scan_en and reset trees and the spare groups, which are built right after
global placement, take such a cell at the nearest point beside the SRAM's
halo. The port 0 read registers go beside their SRAM's dout0 pins before any
of these are built.

Release 1.1 keeps this arrangement. An arrangement that holds each slice's
port 1 capture, prefetch, queue, head compare and fire register in a region
of 683 by 34 um over its SRAM's top edge, and its port 0 capture in one of
683 by 14 um under the bottom edge, with the row channels grown to 68 um
and open to the placer, was taken to GDS in runs R22 to R25. Only 21 wires
then cross from a slice's SRAM to its decision logic in the band. It routed
with 7.69 m of wire against 7.96 m and no 50 um bin over 90%, and took the
repair on the read data to nothing, but it recovered only 7,900 um2 of cell
area, and its clk_evt trees reached 4.89 to 5.17 ns of insertion at the
slow corner against the 4.5 ns limit. Its SRAM clock pins came late behind
long local branches (R22), and with those mended one tap of the trunk
gathered 3,343 sinks under a 1.2 ns local tree, to which the trunk delays
every other tap (R24). *R21 to R25 Slice logic beside its SRAM* records the runs,
and commit a1f0e3f holds the flow of that arrangement.

The clk_evt tree
~~~~~~~~~~~~~~~~

clk_evt enters on the south edge at (2414, 0) um, beside the keep-out, and
the farthest register lies in the north-west corner of the channel band,
4.725 mm away in Manhattan distance. Releases 1.0 to 1.3 split the 4.5 ns
insertion limit into 1.0 ns for the controller, 2.0 ns for a scripted trunk
and 1.1 ns for the local tree, and built the trunk as an H-tree from the
centre of the sinks. The path to their latest register splits as follows
(release 1.1, R26 layout, routed and extracted at ss, own report
``scripts/clock_path_split.tcl``):

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Budget
     - R26
   * - Controller, from the pin to the OR's output
     - 1.0 ns
     - 0.775 ns
   * - Trunk: root buffer, spine, six H-tree levels and the tap
     - 2.0 ns
     - 2.553 ns
   * - Balancing delay ahead of the tap
     -
     - 0.344 ns
   * - Local tree below the tap, three levels
     - 1.1 ns
     - 0.734 ns
   * - Insertion
     - 4.5 ns
     - 4.406 ns

The trunk runs 3.85 mm to that register through nine stages, about 0.43 mm
a stage, and spends 0.66 ns per mm. The spine reaches the orderer strip,
beside the entry, only after running to the die's centre and back.

The floor follows from the routed trunk itself. A fit of the 85 clkinv_16
stages of R26's trunk (delay against the Manhattan length of the run, met3
and met4 at twice width and spacing, ss) gives 0.153 + 0.199 L + 0.088 L^2 ns
for L in mm, so the best repeated wire has a repeater every 1.32 mm and
costs 0.431 ns per mm (``scripts/clock_floor.tcl``). The floor is the
controller, that wire over 4.725 mm and one local level of 0.331 ns (the
last stage of R26's latest path): 0.775 + 2.035 + 0.331 = 3.141 ns. Wider
repeaters lower the wire's cost further, and the trunk-only run R07 measured
0.2 to 0.27 ns per mm with four inverters joined.

Release 1.4 was to aim at 4.0 ns, routed and extracted at ss, so that
0.5 ns stays under the limit for one clock-gate level, with this split:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Budget of the plan
   * - Controller, from the pin to the OR's output
     - 0.9 ns
   * - Trunk: root node, branch nodes and the tap
     - 2.1 ns
   * - Local tree below the tap
     - 0.8 ns
   * - Left for balancing and routing
     - 0.2 ns
   * - Target
     - 4.0 ns
   * - Left for a clock-gate level, to the limit
     - 0.5 ns

No release reaches it yet. The tree (``flow/cts.tcl``) is release 1.1's
H-tree with three changes. The spine from the root to the centre of the
sinks follows the channels, on the staircase with the fewest bends that
crosses no macro and keeps 30 um off their edges: north beside the root to
the channel above the log SRAMs, west to the column channel, north to the
row channel and west to the centre. Release 1.1's spine ran as an L across
the east log SRAM and an SRAM of the first row, and the router led it round
them in 2,135 um for 984 um between its pins (*R35 Slew limits on the final
routes, and a clk_evt spine along the channels*). The tree builder's leaves
aim at 0.20 ns of slew at the registers at ss, in place of the 0.163 ns it
takes from the libraries, at which a leaf drove 14 to 19 registers and a
tap of 191 registers needed three levels; 0.25 ns gave faster trees, but
edges over sign-off's 150 ps at tt. And from release 1.7 a tap of more than
1,200 sinks is split (*R42 Dense clk_evt taps split, setup kept across the die*): its sinks are halved
across the longer side of their box until each share is within the limit,
and each share gets a clkinv_16 of its own beside the tap, fed from the same
trunk net, so that every register still lies behind the same trunk stages.
The nearest-tap rule had given taps of 1,800 to 3,700 sinks beside taps of a
few, and the largest taps' local trees took 0.71 to 0.87 ns, where taps of
600 to 1,300 sinks took 0.38 to 0.52 ns; the tree stage pads every other tap
up to the latest, so the largest taps set the whole domain. Nine taps became
twenty-one. Taps at the centres of their shares made the trunk net to them
long and loaded, and lost at the trunk stage what the local trees won. The
path to the latest register then splits as follows (routed and extracted at
ss):

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Budget of the plan
     - R26 (release 1.1)
     - R36 (release 1.4)
     - R41 (release 1.6)
     - R43 (release 1.7)
   * - Controller, from the pin to the OR's output
     - 0.9 ns
     - 0.775 ns
     - 0.823 ns
     - 0.771 ns
     - 0.796 ns
   * - Trunk: root, spine, six H-tree levels and the tap
     - 2.1 ns
     - 2.553 ns
     - 2.509 ns
     - 2.714 ns
     - 2.622 ns
   * - Balancing delay ahead of the tap
     - with the local tree
     - 0.344 ns
     - 0.341 ns
     - 0.339 ns
     - 0.355 ns
   * - Local tree below the tap
     - 0.8 ns, and 0.2 ns for balancing and routing
     - 0.734 ns
     - 0.682 ns
     - 0.620 ns
     - 0.461 ns
   * - Insertion
     - 4.0 ns
     - 4.406 ns
     - 4.355 ns
     - 4.444 ns
     - 4.234 ns

The rest of the gap lies in the trunk. The spine's three stages take about
1.2 ns to the centre of the sinks, and the H-tree's lower levels end in runs
of 10 to 200 um where the channels squeeze its nodes together, each still a
stage of 0.1 to 0.2 ns. The 4.0 ns target stands open in signoff/pending.
While it is missed, the own clock report holds the insertion at ss to
release 1.4's 4.355 ns, the figure given for that miss.

The tree stage pads early taps with delay cells against placement
estimates, and routing makes those cells slower, so a padded tap can come
out latest (4.585 ns in R38). A stage between routing and the ECO rounds
(``flow/clock_rebalance.tcl``) therefore measures every tap on the routed
layout, extracted with sign-off's slow rules, in functional mode. A tap
loses delay cells from its tap end where its latest register comes more
than 0.02 ns after the latest tap without delay cells, and where the paths
that its registers launch keep less than 0.1 ns of setup slack, since a
padded tap can come out so late that a path across the die from it fails
by more than the ECO rounds win back (R42d: the orderer's cut register in
the north-west to its rank registers in the south band). It loses them
only as long as its earliest register stays within 0.5 ns of the latest
tap without delay cells and setup into its registers keeps 0.1 ns, since an
earlier capture clock takes from it. The changed nets are routed again
before the ECO rounds. In release 1.7 (R43) the latest register, a register
of the orderer's cut queue, arrives at 4.234 ns behind one of the split taps
and its one delay cell, and the latest register behind a tap without delay
cells at 4.233 ns.

A tree of a branch for each region, described below, reached 3.896 ns
routed and extracted (run R33j), but only with nodes of four clkinv_16
whose inputs and outputs are joined. Each such node drives its net from
four cells, which the equivalence proof of the netlist refuses, and the kit
has no clock inverter stronger than clkinv_16. With one cell a node, the
same tree reached 4.43 to 4.68 ns at the tree stage, later than the
H-tree's 4.35 ns, because its taps load the trunk's own segments where the
H-tree keeps them at its leaves (run R33). A next attempt would keep the
H-tree's leaves, give the orderer strip and the south band branches of
their own from the spine, which now passes beside both, and join the
H-tree's squeezed levels into single runs.

The region tree was built by a script (commit 8be7b99) from where the sinks lie. It found
the slice array, its channels, the log SRAMs and the keep-out from the
database, and sorted the controller's sinks into regions by position: the
channel band north of the array, the orderer strip east of it, the south
band below it, the slice SRAM clock pins, and the few registers left in the
array's channels. The OR drove a root node of two clkbuf_16 beside it, and
the root node a branch for each region:

* the channel band's branch runs north beside the array's east edge and then
  west along the middle of the band, the shortest way to its far end,
* the orderer strip's branch clears the keep-out and runs north through the
  middle of the strip,
* the south band's branch runs west along the middle of the band and passes
  the log SRAMs in the channel between them and the array, since they block
  met1 to met4,
* a run up each channel of the array, fed from the nearest point of the
  south band's branch, carries the slice SRAM clock pins.

No branch passed the die's centre. A node was four clkinv_16 with their
inputs and outputs joined, and the nodes stand every 1.2 mm on met3 and met4
at twice the width and spacing. The band's first node hangs on the root
itself. The south band's first node is four clkbuf_16 and the orderer's
branch starts from one clkbuf_16, since both wait for the band anyway and
their light inputs keep the root's load near 0.2 pF. Each region is cut into
tiles of 200 um, and each tile's sinks get one tap on the nearest point of
their branch: a clkbuf_16, or a clkinv_8 where the run carries the clock
inverted. Each SRAM clock pin gets a tap of its own on the nearest run of
any branch (the clk1 pins of the array's east column take the band's run
beside it), and a register in the array's channels joins the nearest tap.
The tree builder makes only the trees below the taps.

The branches were balanced at ss on placement estimates, each measured
at the mean arrival of the register and SRAM clock pins below it. A branch
that reaches its region early gets clkbuf_8 cells ahead of its first node,
until its latest register is within 0.2 ns of the latest branch's. Each tap
then gets long delay cells (clkdlybuf4s50_1, about 1.0 ns) and then short
ones (clkbuf_4, about 0.3 ns), each only where the tap is early by more than
a whole cell on the latest tap that has no delay cell. New cells are
legalized before each round is measured, since padding a tap moves the
others. So no tap passes the latest natural one, and a tap stays early by
less than one short cell. Routing moves the figures, so a tree is judged
only routed and extracted. The channel band's taps share one branch and one
tile size, and its output registers arrive within the 0.3 ns of their mean
that the plan allows. Near the entry a clock gate would take the place of
part of a tap's padding, so the 0.5 ns left under the limit is needed only
by gates in the channel band.

Every clock pin of every tree must meet the constraints' slew limit of
0.5 ns at each corner and mode, and the tree is built to meet it at ss.

Spare cells
~~~~~~~~~~~

The layout carries spare cells, so that a fix after release can be made in
metal alone. They are added after global placement, in groups, over four
regions that are found by the hierarchy of their cells. A register or a
group's seed that global placement leaves over an SRAM counts at the
nearest point beside the SRAM's halo, where detailed placement will put it.

.. list-table::
   :header-rows: 1

   * - Region
     - Logic (hierarchy)
     - Groups
     - Spare flops
   * - Channel band
     - gen_chan, gen_slice
     - Share of 1% of the standard-cell area, beside evenly spaced cells
     - Four dfrtp_1 in the middle group, on clk_evt
   * - Orderer strip
     - u_orderer
     - Share of the 1%, on a grid, and more for reach
     - Two sdfrtp_1 in every group, on clk_evt
   * - South band
     - u_regfile, u_timebase, u_ring, u_interlock, u_ebuf and the clk_evt
       and clk_ring reset synchronizers
     - One for every 5,000 um2 of logic, on a grid, and more for reach
     - Two sdfrtp_1 in every group, on clk_evt
   * - Decoder
     - u_decoder and the clk_rx reset synchronizer
     - Share of the 1%, beside evenly spaced cells
     - Four dfrtp_1 in the middle group, on clk_rx

A group is one tie cell (conb_1) and ten gates: two inv_2, two buf_2, two
nand2_2, two nor2_2, one mux2_2 and one a21oi_2. The 1% is shared out in
proportion to each region's logic area, and each region also has one clock
gate (sdlclkp_1). The spare flops and clock gates hang on the root of their
domain's tree, so they are clocked, tapped and balanced like any other sink.
Every input is tied to the group's tie cell (RESET_B high, all others low)
and every output is left open. The names start with
``spare_<region>_<group>_`` and end in the cell kind and an index
(``spare_south_012_sdfrtp_1``), and the tie nets are
``spare_<region>_<group>_lo`` and ``_hi``. The gates are dont_touch, so no
repair removes them. The flops and clock gates are left free, because the
tree builder refuses a dont_touch sink.

Every group of the orderer strip and the south band holds two scan flops,
so that a spliced register needs no mux and stands beside the logic that it
joins. Their groups stand on a square grid over the region's logic. A square
holds one group's share of the logic at the density that the region's own
cells see in 50 um bins (a pitch of 130 um for the south band and 143 um for
the orderer on release 1.1's floorplan), and every square that holds half a
share or more gets a group at the member nearest its centre. The south
band's share is 5,000 um2, so that the register file's small cells have
spares close by. Every register of the two regions must lie within 100 um of
a free spare scan flop, measured between cell centres. A register left
farther than 80 um from every group gets a group of a tie cell and two scan
flops alone, beside the register near it that brings the most others into
reach. The 20 um kept back covers legalization. The clock gates of these
regions stand in the grid group nearest the middle of their logic.

Spares keep one free site on each side in every stage that legalizes, so
that a neighbour's pin contact stays clear of a spare pin at the shared
edge, and groups keep 40 um from the clock controllers and the clock and
reset pins, since a group beside the clk_evt pin sent the pin's net 453 um
round it. A pin is open where some spot on it, on a 0.17 um pitch, has no
met1 of another net within 0.225 um, as the release 1.3 ECO judged it.

The plan of release 1.4 also asked for a met1 routing obstruction over
every spare group, which an ECO would remove before it routes, so that no
other net's met1 covers a spare pin. It is not in the layout. An
obstruction that the group's own tie and clock wires must cross needs those
nets routed first with every other net held, and that first route cost the
main route 5 to 6% more wire and 0.3 to 0.45 ns of setup at ss in every
form tried, over the whole cell, over each whole pin (a pin spans the row,
so either closes every met1 track across the spare) and over one spot of
each pin. Spots over the open pins alone need no first route, but the tie
nets then ran into them and left 795 to 2,686 router violations (run R33).
So some spare pins are covered by other nets, as in releases 1.1 to 1.3,
and an ECO must move those wires to reach them.

The plan was taken to the layouts of runs R33, R36 (release 1.4), R38
(release 1.5), R41 (release 1.6) and R43 (release 1.7). R43 holds 331
groups and 2,403 cells, 25,416 um2, and every register lies within reach. R38's reach missed the
plan at seven registers, up to 113.8 um, since 337 registers moved more than
100 um after the groups were placed (run R39).

.. list-table::
   :header-rows: 1

   * - Region
     - Groups
     - Registers
     - Farthest from a free spare scan flop
   * - Channel band
     - 110
     - -
     - -
   * - Orderer strip
     - 163 (44 on the grid, 119 for reach)
     - 11,470
     - 93.9 um
   * - South band
     - 57 (7 on the grid, 50 for reach)
     - 1,587
     - 81.1 um
   * - Decoder
     - 1
     - -
     - -

Many of the south band's groups for reach stand in the channel band, beside
south-band registers that the placer puts there, such as the register
file's slice data.

Releases 1.1 to 1.3 carried an earlier plan: 209 groups and 2,319 cells
(14,335 um2, 1.00%) spread by area share alone, with the reset flops and the
clock gate in the middle group of every region and no obstructions. The first
ECO (release 1.3) found three faults in it (run R30). The middle group was
the middle one in name order, so the south band's flops fell on
u_interlock's decision registers in the channel band, 2.35 mm from the
register file, and a south-band register could not be made from them. Held
met1 of other nets left 10 of the 80 gates of the south band's eight groups
within 400 um of the register file with no open pin. The readback took a new
mux in free sites, since the nearest spare mux stood 50 um from its o22ai_1
(0.54 ns of slew at the slow corner).

Release 1.3
-----------

Release 1.3 added STATUS[7], permit down in shot, as an ECO on release 1.1's
routed layout, as a production block takes a late change. The RTL, model and
testbench change was a patch that make applied to a copy of the sources, and
an ECO stage made the change on release 1.1's final database with 21 spare
gates of the south band and two new cells, the register and a readback mux.
Only the 49 changed nets were routed, below met4, with every other wire held.
The south band's own spare flops stand 2.35 mm from the register file, and
a register made from one missed setup (run R30). The correction of the spare
plan is given under Spare cells. Release 1.3 builds from commit e420acb,
whose specification describes the ECO in full.

From release 1.4, STATUS[7] is in the sources: the register file, the
reference model and the STATUS[7] testbench (``tests/status_permit_tb.sv``).
make builds the whole layout with it.

RTL freeze
----------

The RTL is frozen at the state that the sign-off runs R09 and R10 used (last
changed in commit 04cc40d). The outline follows from that netlist. Synthesis
gives 78,414 cells, which take 1,203,848 um2 of standard-cell area with scan
flops. At 55% this needs 2.189 mm2 open to the placer, 2.194 mm2 once
rounded to whole rows and sites. The core adds to it the 11 SRAMs with their
10 um halos (11 x 703.1 x 436.5 um = 3.376 mm2), the wire channels in the
slice array and around the log SRAMs (0.991 mm2, sized above) and the
keep-out (486 by 389 um, 0.189 mm2), 6.746 mm2 in all. At 1.25 to 1 with the
core's edge margins this gives a die of 2915.02 by 2333.76 um (6.803 mm2),
within the 7 mm2 limit.

After the freeze the register file gained one assertion, which states the
two-cycle timing of the slice readback (see Register file readback timing
below). Synthesis leaves assertions out, so the logic is the frozen one.
Synthesis is timing-driven, though, and under the layout constraints of run
R15 (the readback over two cycles, the test straps bounded by 50 ns) it gives
79,185 cells and 1,206,869 um2. That still rounds to 2.194 mm2 open to the
placer at 55%, so the die is unchanged.

Register file readback timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slice read or CHAN read writes slice_select in step 0 of the access, and
the acknowledge takes slice_read at the end of step 7. The path from
slice_select through every slice's read register to slice_read crosses the
die twice, so it is timed over two cycles in every mode. The register file
asserts that slice_select holds for the two cycles before the acknowledge.
An at-speed pattern cannot capture slice_read one cycle after a change of
slice_select, so pattern generation must mask slice_read as a capture point
of such paths.

Verification
------------

The reference model follows this document cycle by cycle from the match
cycle onward. The testbench drives the stream, the ring and the permits,
predicts every pin and every log record from the model, and checks each pulse
edge against the log. Its runs are listed in *BALATON-EVR design review*
beside the findings they cover. STATUS[7] has a testbench of its own, which
reads the bit over the ring at known cycles and runs with the top-level runs.

BALATON-EVR interface
=====================

This is what is seen at the ports and in the registers of BALATON-EVR, with
``SLICES`` = 9. The behaviour behind it is in *BALATON-EVR specification*.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Clock
     - Budget
     - Function
   * - clk_rx
     - in
     - west
     -
     -
     - Recovered clock, 110 MHz
   * - rx_data[15:0], rx_k[1:0]
     - in
     - west
     - clk_rx
     - input 4.0 ns
     - Decoded SerDes word and its K flags
   * - rx_rst_n
     - in
     - south
     - async
     - max delay 9.09 ns
     - clk_rx domain reset, active low
   * - clk_evt
     - in
     - south, beside the keep-out
     -
     -
     - Event clock from the jitter-cleaning PLL, 110 MHz
   * - evt_rst_n
     - in
     - south
     - async
     - max delay 9.09 ns
     - clk_evt domain reset, active low
   * - evt_pll_locked
     - in
     - south, beside clk_evt
     - async
     - max delay 9.09 ns
     - PLL lock status
   * - clk_ring
     - in
     - south
     -
     -
     - Ring clock, 25 MHz
   * - ring_rst_n
     - in
     - south
     - async
     - max delay 9.09 ns
     - clk_ring domain reset, active low
   * - ring_in_data[7:0], ring_in_valid
     - in
     - south
     - clk_ring
     - input 16 ns
     - Ring frames in
   * - ring_out_data[7:0], ring_out_valid
     - out
     - south
     - clk_ring
     - output 18 ns
     - Ring frames out
   * - ilk_permit[7:0]
     - in
     - south
     - async
     - max delay 9.09 ns
     - Machine-protection permits, high = permitted
   * - trig_pulse[71:0]
     - out
     - north
     - clk_evt
     - output 4.5 ns
     - Trigger pulses, channel c on bit c
   * - trig_code[431:0]
     - out
     - north
     - clk_evt
     - output 4.5 ns
     - Delay-line codes, channel c on bits 6c+5 to 6c
   * - scan_clk
     - in
     - south
     -
     -
     - Test clock, 20 MHz
   * - scan_en
     - in
     - south
     - scan_clk
     - input 20 ns
     - Shift enable
   * - test_mode, test_domain[1:0]
     - in
     - south
     - static
     -
     - Test mode and the capturing domain. When they may change is given in
       *BALATON-EVR specification*, section Test modes and clock controllers
   * - scan_in[15:0], scan_out[15:0]
     - in, out
     - south
     - scan_clk
     - 20 ns
     - Scan chains

The north pins are in channel order from the west end, and the seven pins of
one channel lie together. Inputs are taken as driven by a
sky130_fd_sc_hd__buf_2 and outputs as loaded with 20 fF. Budgets count from
the mean clock arrival at the registers.

Registers
---------

Registers are 32 bits wide at word addresses. Fields not listed read 0, and
their bits are ignored on a write, so a CTRL write of 00000005 is an ARM and
an EB_CFG write of 00000109 sets D to 9. Counters saturate. ARM clears the
counters marked "shot", evt_rst_n clears everything.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ID
     - RO
     - [31:16] 16'hBA1A, [15:8] SLICES, [7:0] 8'h01
   * - 0x0001
     - CTRL
     - WO
     - [0] ARM, [1] DISARM. Reads 0
   * - 0x0002
     - STATUS
     - RO
     - [1:0] state (0 idle, 1 armed, 2 open, 3 closed), [2] link up,
       [3] elastic buffer running, [4] log full, [5] announced,
       [6] orderer empty, [7] permit down in shot (from release 1.3)
   * - 0x0003
     - SHOT
     - RO
     - [15:0] shot number, [23:16] start code
   * - 0x0004
     - LOG_COUNT
     - RO, shot
     - [10:0] records in the log
   * - 0x0005
     - LOG_DROP
     - RO, shot
     - [15:0] fired records dropped, [31:16] cut records dropped
   * - 0x0006
     - LOG_BUSY
     - RO, shot
     - Cycles with a record waiting and the log not full
   * - 0x0007
     - ORDER_ERR
     - RO, shot
     - [15:0] entries skipped for a non-rising offset, [16+s] slice s had one
   * - 0x0008
     - EB_CFG
     - RW
     - [3:0] fill D, 4 to 11, reset 8. A write with bits 3:0 outside 4 to 11
       is refused
   * - 0x0009
     - EB_STATUS
     - RO
     - [15:0] restarts after running, [20:16] fill seen by the read side
   * - 0x000A
     - LINK_STATUS
     - RO
     - [15:0] message errors, [31:16] falls of the link
   * - 0x000B
     - TS_START_LO
     - RO
     - Timestamp of the first window cycle, [31:0]
   * - 0x000C
     - TS_START_HI
     - RO
     - [15:0] timestamp bits 47 to 32
   * - 0x000D
     - PERMIT
     - RO
     - [7:0] synchronized permits
   * - 0x000E
     - ACCESS_ERR
     - RO
     - [15:0] refused accesses
   * - 0x0100 + c
     - CHAN c
     - RW
     - [7:0] width, [11:8] coarse trim, [17:12] fine trim, [20:18] class,
       [21] enable. Reset 0
   * - 0x1000 + 0x200 s + i
     - ENTRY s, i
     - RW
     - Entry i of slice s: [17:0] offset, [23:18] vernier, [31:24] mask
   * - 0x4000 + 2 i
     - LOG_LO i
     - RO
     - Bits 31 to 0 of log record i
   * - 0x4001 + 2 i
     - LOG_HI i
     - RO
     - Bits 63 to 32 of log record i

STATUS[5] is set by an accepted shot-window message and cleared by an
accepted ARM or DISARM, so it stays 1 through open and closed. SHOT keeps its
value until the next accepted message. A log record at or past LOG_COUNT
reads whatever the log SRAMs hold.

Permit down in shot
~~~~~~~~~~~~~~~~~~~

STATUS[7] is present from release 1.3 and reads 0 in earlier releases.
Software polls it after a shot, instead of reading the whole log, to learn
whether a permit went down while the shot could fire. The rule is given per
clk_evt cycle, with the state as STATUS[1:0] shows it and the permits as
PERMIT shows them (the synchronized permits):

* The bit is 1 from the cycle after any cycle in which the state is armed or
  open and at least one bit of PERMIT is 0.
* It holds through closed and idle and across DISARM.
* An accepted ARM clears it in the first armed cycle, the first cycle in
  which STATUS[1:0] reads armed. LOG_COUNT, LOG_DROP and LOG_BUSY are
  cleared at the end of that same cycle. The bit reads 0 from the next
  cycle, unless a bit of PERMIT is 0 in that first armed cycle. The set then
  wins, and the bit reads 1.
* evt_rst_n clears it.

A permit that is down at its pin when ARM is written is still down in the
first armed cycle, so the new shot starts with the bit at 1. In the first
armed cycle itself the bit still reads the previous shot's value. ORDER_ERR,
also marked "shot", clears one and two cycles later and has no part in the
rule. A permit low at its pin for less than one clk_evt period can be
missed, as it can by the decisions. The bit is read with the latency of the
other STATUS bits, and STATUS[31:8] reads 0.

.. list-table::
   :header-rows: 1

   * - PERMIT low in (A is the first armed cycle)
     - STATUS[7] in A
     - in A + 1
     - in A + 2
   * - A - 1 only (state idle or closed)
     - previous value
     - 0
     - 0
   * - A only
     - previous value
     - 1
     - 1
   * - A + 1 only
     - previous value
     - 0
     - 1

A write to a read-only register, an address that is not listed, and an access
that the table below refuses all answer with the error bit, change nothing
and count in ACCESS_ERR. A refused read returns 0, and a write's response
carries the write data whether it was taken or not. A command other than read
or write is answered with the error bit and data 0, is not passed to clk_evt
and is not counted. A CTRL write with both ARM and DISARM set is refused, and
one with neither does nothing. Accesses while clk_evt is in reset are refused
by the ring node and not counted, since the counter is in reset too.

Ring frames
-----------

.. list-table::
   :header-rows: 1

   * - Byte
     - Request
     - Response
   * - 0
     - Hop count, 0 for this node
     - 0
   * - 1
     - 8'h01 write, 8'h02 read
     - Command with bit 7 set, bit 6 set if refused
   * - 2, 3
     - Address[15:8], address[7:0]
     - Unchanged
   * - 4 to 7
     - Write data, high byte first
     - Read data, or the write data

A frame for another node leaves two clk_ring cycles after it arrived, with
the hop count less one. A response frame passes unchanged.

At the rated clocks the first byte of a response leaves 7 clk_ring cycles
after the last byte of its request arrived, also when the register file
refuses the access. The node raises its request at the clk_ring edge that
takes the last byte, and the acknowledge comes 91 to 100 ns later (the clk_evt
synchronizer and the eight steps of the access). So the node's synchronizer
always takes it at the third clk_ring edge after that one, and the first
response byte leaves three edges later. A request that the node refuses itself
(clk_evt in reset, or a command other than read or write) is answered after 2
cycles. An access that evt_rst_n aborts can take 8 cycles, when the reset
reaches the node's acknowledge and alive synchronizers on either side of one
clk_ring edge, so the master's time-out must allow 8.

Access rules
------------

Where two requests meet on one register or SRAM, the outcome is fixed as
follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Ring write or read of ENTRY while armed or open
     - Refused. The slice owns its SRAM's ports for the prefetch
   * - Ring read of LOG while not closed
     - Refused. The orderer may still write the log
   * - Ring write of CHAN while open (pulses can be pending)
     - Refused, the channel keeps its configuration. In idle, armed and closed
       no pulse is pending, so the write takes effect at once
   * - Two fires on one channel inside one pulse
     - The later one is suppressed for overlap and logged so
   * - An entry whose offset does not rise
     - Skipped without firing, counted in ORDER_ERR
   * - A record for a full log
     - Dropped and counted in LOG_DROP by kind. LOG_COUNT stays at 512
   * - A record for a full fired or cut queue
     - Dropped and counted in LOG_DROP by kind
   * - A cut and a fired record waiting at the writer in one cycle
     - The cut record is written first
   * - Several slices firing in one cycle
     - Logged in order of vernier, then slice
   * - ARM in armed or open, DISARM outside armed
     - Refused
   * - DISARM and a start event or a shot-window message that reach the
       timebase in the same cycle
     - DISARM is taken. The event opens no window and the message has no
       effect
   * - DISARM that reaches the timebase after a start event has opened the
       window, also one that arrived while the access was in progress
     - Refused with the error bit. The shot runs
   * - A shot-window message or a start event that reaches the timebase
       (*BALATON-EVR specification*, section Timebase) in a cycle in which
       STATUS[1:0] does not read armed, or in the cycle in which DISARM takes
       effect (the last cycle that reads armed)
     - No effect
   * - A frame arriving while the node executes or responds
     - Dropped, no response
   * - Any access while clk_evt is in reset
     - Refused
   * - A write to EB_CFG while the buffer runs
     - Taken at the next restart

.. ===========================================================================
.. interface.rst  Ports, registers and transfer rules of srspm
.. ===========================================================================

==================
srspm: Interface
==================

1 Ports
=======

The unit has an AXI4-Stream input for the received elements, an AXI4-Stream
output for the reports, a register ring on its own clock, a pass-through
bus and the scan ports. Every port is listed in the following table. The
port budgets and electrical loads are given in the specification (srspm:
SRS Positioning Measurement Unit, section 10.2), and the reset edges F0 to
E3 used below are defined in its section 7.2.

=====================  ===  =====  =========  =====  ==========================================
Port                   Dir  Width  Clock      Edge   Function
=====================  ===  =====  =========  =====  ==========================================
clk_core               in   1                 south  Core clock, 709.2 ps
clk_ring               in   1                 south  Ring clock, 10 ns
rst_core_n             in   1                 south  Core reset, active low, asynchronous
rst_ring_n             in   1                 south  Ring reset, active low, asynchronous
s_axis_tdata           in   32     clk_core   north  Element, I in [15:0], Q in [31:16]
s_axis_tuser           in   3      clk_core   north  [1:0] antenna, [2] start of symbol
s_axis_tlast           in   1      clk_core   north  Last element of the symbol
s_axis_tvalid          in   1      clk_core   north  Element valid
s_axis_tready          out  1      clk_core   north  Element accepted, from a register
m_axis_tdata           out  64     clk_core   south  Report word (section 3.2)
m_axis_tlast           out  1      clk_core   south  Always 1
m_axis_tvalid          out  1      clk_core   south  Report valid, from a register
m_axis_tready          in   1      clk_core   south  Report taken
pt_in_data             in   512    clk_core   west   Pass-through data in
pt_in_valid            in   1      clk_core   west   Pass-through valid in
pt_out_data            out  512    clk_core   east   Pass-through data out
pt_out_valid           out  1      clk_core   east   Pass-through valid out
ring_in_data           in   16     clk_ring   south  Ring beat in
ring_in_valid          in   1      clk_ring   south  Ring beat valid in
ring_out_data          out  16     clk_ring   south  Ring beat out
ring_out_valid         out  1      clk_ring   south  Ring beat valid out
ring_node_id           in   4      clk_ring   south  Node address strap, static
scan_en                in   1      both       south  Scan shift enable
scan_in                in   16     both       south  Scan chain inputs
scan_out               out  16     both       south  Scan chain outputs
=====================  ===  =====  =========  =====  ==========================================

The top module ``srspm`` has one parameter, ``LANES`` (legal 4 to 8,
default 4), which changes no port. Every output is driven from a register.
Every input goes to a register through at most that register's enable
logic. ring_node_id is tied at integration, and the two instances of the
SoC must get different values. It must not change while rst_ring_n is high.

2 SRS Stream Input
==================

2.1 Transfers
-------------

An element is transferred at a rising edge of clk_core at which
s_axis_tvalid and s_axis_tready are both high. s_axis_tready comes from a
register and never depends on s_axis_tvalid in the same cycle. The unit
accepts one element a cycle. The fields of an element are given in the
following table.

=========  ==============  =====  ======================================
Field      Signal          Bits   Meaning
=========  ==============  =====  ======================================
I          s_axis_tdata    15:0   In-phase part, signed
Q          s_axis_tdata    31:16  Quadrature part, signed
Antenna    s_axis_tuser    1:0    Antenna of the element (0 to 3)
Start      s_axis_tuser    2      First element of a symbol
Last       s_axis_tlast    0      Element 3,263 of a symbol
=========  ==============  =====  ======================================

The framing of a symbol, and what happens to a malformed one, are specified
in srspm: SRS Positioning Measurement Unit, section 4.

2.2 Ready
---------

s_axis_tready is low in the following cases:

- from edge F2 of a core reset until E3;
- after a core reset, until a configuration set has arrived from the ring
  (section 6.2);
- from the cycle after the last element of a symbol (element 3,263, the
  3,264th counted from its start element) until the antenna buffers are
  released by the final zoom pass or by the no-detection release;
- while the four-element input skid buffer is full and its oldest element
  cannot be taken, because the antenna buffers are busy or an input-error
  report waits for the report register. Because s_axis_tready comes from a
  register, up to three elements can still be accepted after such a wait
  begins. They are held in the skid buffer, and none is lost;
- after a malformed symbol whose offending element carries the start mark,
  until the aborted work has stopped and that element has begun the next
  symbol.

Within a well-formed symbol it is high in every cycle, so the 3,264
elements enter in 3,264 consecutive cycles when they are offered back to
back. Outside a symbol it is low only in the cases above, and for single
cycles while the input registers drain (for example 3,264 elements after
the start of a symbol that was aborted early).

3 Report Output
===============

3.1 Transfers
-------------

Each report is one beat with m_axis_tlast high. A beat is transferred at a
rising edge of clk_core at which m_axis_tvalid and m_axis_tready are both
high. m_axis_tready drives the hold enable of the report register directly,
with no register between the pin and the enable, so the unit follows every
pattern of m_axis_tready without repeating or losing a beat. While
m_axis_tvalid is high and m_axis_tready is low, m_axis_tdata and
m_axis_tvalid hold their values. The next report can be loaded at the edge
of a transfer or at any later edge, so the testbench must accept a new beat
in any cycle.

Reports leave in the order of the start elements of their symbols. Every
symbol that starts gives exactly one report, unless a core reset aborts it.

3.2 Report Word
---------------

The report word is laid out as in the following table. The phases are
16-bit angles (2 pi = 65,536) of antennas 1 to 3 against antenna 0, and T*
is the time of arrival in 1/8 bin, modulo 8,192.

============  ========================================================
Bits          Field
============  ========================================================
12:0          T*, 0 unless the report is valid
13            Valid, a detection was made and T* and the phases hold
14            No detection
15            Input error
31:16         Phase of antenna 1
47:32         Phase of antenna 2
63:48         Phase of antenna 3
============  ========================================================

Exactly one of bits 13 to 15 is set. A no-detection report is
0x0000_0000_0000_4000, and an input-error report is 0x0000_0000_0000_8000.

4 Register Ring
===============

4.1 Frames
----------

The ring carries frames of two consecutive valid beats, a header and a data
beat, with at least one cycle of ring_in_valid low between frames. The
header is laid out as in the following table.

============  ========================================================
Bits          Field
============  ========================================================
15:12         Node ID
11            Write (1) or read (0)
10            Acknowledge, 0 when the frame is sent
9:8           Reserved, sent as 0 and ignored
7:0           Register address
============  ========================================================

The data beat carries the write data, or any value for a read. Beat
patterns other than these frames are not allowed on the ring, and their
effect on the registers is not specified.

4.2 Forwarding
--------------

The node forwards every beat from ring_in to ring_out with one cycle of
latency, through registers without reset. A beat on ring_in in the cycle
before edge t appears on ring_out in the cycle after edge t, changed only
as follows. A frame is answered when its node ID equals ring_node_id, its
acknowledge bit is 0, and its header is sampled while the node is out of
reset (section 6.1).

- An answered write sets the acknowledge bit in the forwarded header, and
  the register takes the data beat at the edge that samples it. The data
  beat is forwarded unchanged.
- An answered read sets the acknowledge bit in the forwarded header, and the
  forwarded data beat carries the register's value instead of the data
  received.
- A frame for an address that is not in the register map is answered as
  well. A write to it is ignored, and a read returns 0. Either one sets
  CFG_STATUS[1] (section 4.6).

Every other frame passes unchanged. ring_out_data follows ring_in_data one
cycle later also while ring_in_valid is low, and ring_out_valid is known one
cycle after ring_in_valid is known, from power-up on.

The node tells a header from a data beat by counting valid beats from the
last idle cycle, and this count has no reset. After power-up it is known
from the first cycle with ring_in_valid low, so the ring must be idle for at
least one cycle before its first frame. A reset does not disturb the count.

4.3 Register Map
----------------

The registers are 16 bits wide and are listed in the following table. RW
registers read back the value last written (the pending value), with the
bits outside their fields read as 0. A write to an RO register is ignored,
and a WO register reads as 0. Every register returns to its reset value on
a ring reset.

=======  ================  ======  =======  ==============================================
Address  Name              Access  Reset    Contents
=======  ================  ======  =======  ==============================================
0x00     ID                RO      0x5350   Unit identifier
0x01     SEQ_CFG           RW      0x0000   [4:0] group u, [5] base v, [11:8] cyclic shift n_cs
0x02     WIN_START         RW      0x0280   [9:0] first bin of the noise window (640)
0x03     WIN_LEN           RW      0x0005   [2:0] window length code, N = 2^(code+2) (128)
0x04     FACTOR            RW      0x0080   [7:0] threshold factor in 1/16 (8.0)
0x05     COMMIT            WO      0x0000   Any write commits 0x01 to 0x04
0x06     CFG_STATUS        RO      0x0000   [0] committed set delivered to the core,
                                            [1] unmapped access
0x10     RES_SEQ           RO      0x0000   Sequence number, and a read takes the snapshot
0x11     RES_TOA           RO      0x0000   Report bits [15:0]
0x12     RES_BIN           RO      0x0000   [9:0] peak bin
0x13     RES_FLOOR_LO      RO      0x0000   Noise floor [15:0]
0x14     RES_FLOOR_HI      RO      0x0000   Noise floor [31:16]
0x15     RES_POWER_0       RO      0x0000   Best combined power [15:0]
0x16     RES_POWER_1       RO      0x0000   Best combined power [31:16]
0x17     RES_POWER_2       RO      0x0000   Best combined power [47:32]
0x18     RES_POWER_3       RO      0x0000   Best combined power [63:48]
0x19     RES_POWER_4       RO      0x0000   Best combined power [79:64]
0x1A     RES_POWER_5       RO      0x0000   [1:0] best combined power [81:80]
0x1B     RES_PHASE1        RO      0x0000   Phase of antenna 1
0x1C     RES_PHASE2        RO      0x0000   Phase of antenna 2
0x1D     RES_PHASE3        RO      0x0000   Phase of antenna 3
=======  ================  ======  =======  ==============================================

A group u of 30 or 31 reads back as written and is used as 29. A cyclic
shift of 12 to 15 reads back as written and is used as n_cs mod 12.

4.4 Configuration Commit
------------------------

Writes to 0x01 to 0x04 change only the pending values. A write to COMMIT
copies all four pending values, at the edge that samples its data beat,
into the committed set. The ring side offers the committed set to the core
continuously, and the core keeps the last set that has arrived. A
measurement uses the set that the core holds when the symbol's start
element leaves the input skid buffer, so a commit never changes a
measurement in progress.

CFG_STATUS[0] is cleared by a write to COMMIT and by a ring reset. It is set
when a copy of the committed set taken after that commit (or reset) has been
captured by the core. It is set within 32 clk_ring cycles of the commit
while the core is out of reset, or within 32 clk_ring cycles after E3 of a
core reset during which the commit was made. A start element accepted after
CFG_STATUS[0] reads 1 uses the committed set.

4.5 Status Snapshot
-------------------

Each report has a status set, which crosses to the ring with its sequence
number when the report is loaded. The ring side keeps the newest set, which
can be read within 32 clk_ring cycles of its report's load while both
domains are out of reset. A read of RES_SEQ returns the sequence number of
that set and, at the same edge, copies the whole set into holding registers.
Registers 0x11 to 0x1D return the holding registers, so the values read
between two reads of RES_SEQ always belong to one report, whatever lands
meanwhile. The values of the status set for each kind of report are given in
the following table.

=============  ==============  =============  ==========  ===========  =========
Report         RES_TOA         RES_BIN        RES_FLOOR   RES_POWER    RES_PHASE
=============  ==============  =============  ==========  ===========  =========
Valid          report [15:0]   peak bin       floor       P(T*)        phases
No detection   0x4000          0              floor       0            0
Input error    0x8000          0              0           0            0
=============  ==============  =============  ==========  ===========  =========

4.6 Unmapped Access
-------------------

CFG_STATUS[1] tells the ring master that a frame has addressed a register
outside the map. The frame itself is answered as section 4.2 states. The
bit is set at the edge that answers a read or a write frame to an address
outside the map, which is the edge that samples the frame's data beat. It
is cleared by a ring reset and by an answered read of CFG_STATUS, and that
read returns the value from before the clear. A core reset leaves the bit
unchanged, and so do frames that the node does not answer. Release 2.0 is
the first to have the bit, and earlier releases read 0 in bit 1.

5 Pass-through
==============

The pass-through is a delay of exactly two clk_core cycles from
pt_in_data and pt_in_valid to pt_out_data and pt_out_valid, through two
register stages without reset. A beat on pt_in in cycle c appears on pt_out
in cycle c + 2, and pt_out_valid in every cycle equals pt_in_valid two
cycles earlier. The data registers load only with a valid beat, so
pt_out_data holds the last valid beat while pt_out_valid is low.

The pass-through ignores both resets and keeps this timing through them.
After power-up pt_out_valid is unknown until pt_in_valid has been known for
two edges, and pt_out_data is unknown until the first valid beat has passed.
The SoC holds pt_in_valid low during its own reset. In shift mode the
stages are part of the scan chains and the bus is not transparent.

The pins are placed in the same order from south to north on both edges:
pt_in_valid, pt_in_data[0], pt_in_data[1] and so on to pt_in_data[511] on the
west edge, and pt_out_valid, pt_out_data[0] to pt_out_data[511] on the east
edge.

6 Resets at the Ports
=====================

6.1 Transfers Around a Reset
----------------------------

No port accepts a transfer while the logic behind it is in reset. The
behaviour of each port around a reset of its own domain is given in the
following table. A transfer completes at the edge that samples it, and the
cycle after edge En is the one between En and En+1.

+------------------------+----------------------------------------+------------------------------------------------+
| Port                   | During the reset                       | First transfer after it                        |
+========================+========================================+================================================+
| s_axis (core reset)    | tready is low after F2. A transfer can | Offered from the cycle after E3, it completes  |
|                        | complete at F2 at the latest.          | at E4 at the earliest. After a core reset it   |
|                        |                                        | also waits for a configuration set, and it     |
|                        |                                        | must complete no later than 16 clk_ring        |
|                        |                                        | periods after E3 while the ring is out of      |
|                        |                                        | reset.                                         |
+------------------------+----------------------------------------+------------------------------------------------+
| m_axis (core reset)    | tvalid is low after F2, and a report   | The first report of the next measurement.      |
|                        | still waiting is lost. A transfer can  | m_axis_tready is taken from E3 on.             |
|                        | complete at F2 at the latest.          |                                                |
+------------------------+----------------------------------------+------------------------------------------------+
| Ring frames for this   | A frame whose header is sampled at F1  | The first frame answered is the one whose      |
| node (ring reset)      | or earlier is answered completely, its | header is on ring_in in the cycle after E2     |
|                        | data beat at F2. Frames whose header   | (sampled at E3).                               |
|                        | is sampled from F2 to E2 pass          |                                                |
|                        | unchanged.                             |                                                |
+------------------------+----------------------------------------+------------------------------------------------+
| Ring frames for other  | Forwarded unchanged.                   | Forwarded unchanged.                           |
| nodes                  |                                        |                                                |
+------------------------+----------------------------------------+------------------------------------------------+
| Pass-through           | Unaffected by either reset.            | Unaffected.                                    |
+------------------------+----------------------------------------+------------------------------------------------+

A write answered before a ring reset is undone by it, because the reset
restores every register. After power-up s_axis_tready and m_axis_tvalid are
known, and low, from edge F2 of the first core reset. m_axis_tlast is
constant, and the other control outputs follow their inputs as sections 4.2
and 5 state.

6.2 Configuration After a Reset
-------------------------------

After a core reset the core holds no configuration, and s_axis_tready stays
low until a configuration set has arrived from the ring. A set committed
during the core reset can arrive after the one that was crossing when the
reset came (section 7), and CFG_STATUS[0] reads 1 once it has. At power-up
both rst_core_n and rst_ring_n must be held low together until each clock
has run at least five rising edges with both low, because the configuration
crossing can otherwise deliver an undefined word to the core. The default
set is then delivered as soon as both domains are out of reset. The ring
keeps its committed set through a core reset, so no ring access is needed.
After a ring reset the default set of section 4.3 is delivered to the core,
which keeps taking input meanwhile with the set it held. CFG_STATUS[0] is
set within 16 clk_ring cycles after E3 of the ring reset while the core is
out of reset.

6.3 Status After a Reset
------------------------

A core reset restarts the sequence number, so the next report carries 1, and
the ring keeps its last status set until that report's set lands. Whether a
set that was still crossing when the core reset came reaches the ring is
free. A ring
reset clears the newest set and the holding registers to 0. A set that was
crossing when the ring reset came is delivered after it, and a set that had
already landed is not sent again.

7 Concurrent Requests
=====================

The outcome of every case in which requests meet on one register, buffer or
port is given in the following table. Where the order is free, the
testbench must accept either outcome.

+------------------------------+------------------------------------------------------------------+
| Case                         | Outcome                                                          |
+==============================+==================================================================+
| Ring write to 0x01 to 0x04   | Changes the pending value only. The measurement in progress and  |
| during a measurement         | the committed set are unchanged.                                 |
+------------------------------+------------------------------------------------------------------+
| COMMIT during a measurement  | The measurement in progress keeps its set. The new set is used   |
|                              | from the first start element accepted after it arrives at the    |
|                              | core.                                                            |
+------------------------------+------------------------------------------------------------------+
| COMMIT while the previous    | The set in flight is delivered first, then the new one.          |
| set is still crossing        | CFG_STATUS[0] stays 0 until the new one has arrived. Of several  |
|                              | commits in a row the last is always delivered, and the ones      |
|                              | between may be skipped.                                          |
+------------------------------+------------------------------------------------------------------+
| Start element in the cycle   | Order free. The symbol uses the old or the new set. Reading      |
| in which a set arrives       | CFG_STATUS[0] as 1 before the start element removes the doubt.   |
+------------------------------+------------------------------------------------------------------+
| Ring read while a status set | RES_SEQ and the holding registers always belong to the same set. |
| lands                        | Whether a set that lands in the same clk_ring cycle as the       |
|                              | RES_SEQ read is in that snapshot is free. Reads of 0x11 to 0x1D  |
|                              | return the snapshot until the next RES_SEQ read.                 |
+------------------------------+------------------------------------------------------------------+
| Ring traffic during a ring   | As in section 6.1. Frames for other nodes always pass unchanged. |
| reset                        |                                                                  |
+------------------------------+------------------------------------------------------------------+
| Unmapped access as a ring    | A frame whose header is sampled at F1 is answered and sets       |
| reset begins                 | CFG_STATUS[1] at F2, and the reset then clears it. The first     |
|                              | read of CFG_STATUS after the reset returns 0 in bit 1.           |
+------------------------------+------------------------------------------------------------------+
| Ring traffic during a core   | Answered normally. Status reads return the last set. Writes and  |
| reset                        | commits are taken, and a committed set is delivered once the     |
|                              | core leaves reset.                                               |
+------------------------------+------------------------------------------------------------------+
| Report stalled while the     | The stalled report holds. The next measurement runs up to its    |
| next measurement finishes    | final zoom pass and waits there until the report register is     |
|                              | empty. Its successor waits at s_axis_tready, because the antenna |
|                              | buffers stay busy. Nothing is lost and the order is kept.        |
+------------------------------+------------------------------------------------------------------+
| Input while the buffers are  | s_axis_tready is low (section 2.2), and no element is lost.      |
| busy                         |                                                                  |
+------------------------------+------------------------------------------------------------------+
| Malformed symbol while a     | The input-error report waits behind the earlier reports, and     |
| report is stalled            | s_axis_tready falls once the skid buffer is full.                |
+------------------------------+------------------------------------------------------------------+
| Core reset while a report is | The report is lost unless it is transferred at F2 or earlier.    |
| stalled                      |                                                                  |
+------------------------------+------------------------------------------------------------------+
| Report transfer and the next | Order free. The next beat can appear in the cycle after the      |
| report load                  | transfer or later.                                               |
+------------------------------+------------------------------------------------------------------+
| Pass-through beats during a  | Delivered two cycles later as always.                            |
| reset of either domain       |                                                                  |
+------------------------------+------------------------------------------------------------------+


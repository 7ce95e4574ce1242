.. ============================================================================
.. specification.rst  spey_gw block specification
.. ============================================================================

=====================================
spey_gw SpaceFibre to TSN gateway
=====================================

1 Design
========

spey_gw joins one SpaceFibre lane, reached through an external SerDes, to two RMII
ports on the redundant A and B TSN networks of a launcher avionics chip. It is one
flat block in IHP SG13G2 with eight SRAM macros, about 86,000 cells as placed
(section 1.4), and a 120 MHz core clock.

The core moves one 32-bit word per cycle in each direction (3.84 Gb/s). The lane
carries 16 bits at 100 MHz (1.6 Gb/s) and each RMII port 100 Mb/s, so the core
never limits the lane.

The lane payload rates are burst rates. The receive rate is the payload rate of
back-to-back data frames that the far end sends while it holds credit, from empty
egress buffers to the first token stall. The transmit rate is the payload rate at
which a full lane-bound buffer empties once credit returns.

Frames from the lane leave on both RMII ports as IEEE 802.1Q frames with an
IEEE 802.1CB redundancy tag (R-TAG), each released inside its class's gate window.
Frames from the two networks are identified as streams, duplicates are eliminated,
and each frame that survives leaves on the lane on its stream's virtual channel
(VC). Every timestamp that crosses is restated in the receiving side's time.

1.1 Data flow, lane to Ethernet
-------------------------------

The lane receiver aligns 16-bit symbols into 32-bit words and passes the words of
each data frame to the core as they arrive. A data frame is final only at its end
word, where its CRC-16 and sequence number are known, so the core stores its words
provisionally and commits them at the frame's end. A bad CRC-16, a sequence gap or
a repeat rewinds the VC's write position in both egress buffers to the last commit.

The converter writes the timestamp and payload of each lane packet into both
egress frame buffers (replication). When the data frame that ends a packet is
committed, the packet takes the next R-TAG sequence number of its VC and joins the
class queue of the VC's PCP (TAG bits 14-12). A lane packet ended with EEP is
discarded: no frame leaves, it takes no R-TAG number, and its space is freed. Each egress port selects frames by strict
priority within open gate windows. Its framer restates the timestamp in TSN time
and inserts the header, the padding and the FCS (computed 32 bits per cycle) as the
frame is read out, and the RMII MAC sends it.

If the MAC's byte FIFO runs empty in the middle of a frame (transmit underrun), the
MAC drops tx_en at the missing byte, so the far end sees a short frame with a bad
FCS. The MAC then discards the rest of the frame as it arrives, keeps the normal
12-byte interframe gap and is ready for the next frame, and the cut frame counts in
TX_FRAMES of the MAC and of the egress port.

1.2 Data flow, Ethernet to lane
-------------------------------

Each RMII MAC checks the CRC-32, timestamps the start-frame delimiter (SFD) in TSN
time and passes the bytes to the core. The MAC takes a preamble of 0 to 7 bytes
before the SFD, with any 00 dibits before it. A frame ends only where crs_dv is low
on both dibits of a nibble, so a frame whose crs_dv toggles after carrier loss (RMII
Specification (rev. 1.2), CRS_DV) is received whole. A frame longer than 1,528
bytes is cut by the MAC at byte 1,529 and handled as a frame with a bad FCS. The converter extracts the destination
address, VLAN ID and R-TAG sequence number and hands this tag to the elimination
unit, which decides in exactly 8 core cycles whether the copy passes, is discarded
or is held as a standby copy. A passed frame is written as a lane packet into the
lane-bound buffer and leaves on the stream's VC as that VC has credit. Its sequence
number is marked pending at the decision and committed when the copy's FCS proves
good. If the FCS fails, the lane packet ends with an error end marker (EEP) and a
standby copy of the same frame, if one is held, is released in its place.

1.3 Units
---------

The block contains the units below, one module each.

===================  ======================  ====================  =================================================
Instance             Module                  Clock domains         Function
===================  ======================  ====================  =================================================
u_lane               spey_lane               lane_tx, lane_rx,     Link initialization, framing, CRC-16, sequence
                                             core                  numbers, ACK/NACK, flow-control tokens, retry
u_lane_txq           spey_lane_txq           core, lane_tx         Lane-bound buffer in pages, per-VC order
u_rmii_a, u_rmii_b   spey_rmii_mac           rmii, core            RMII MAC, CRC-32, SFD timestamps
u_conv               spey_conv               core                  Frame conversion both ways, framers with FCS,
                                                                   VC registers, token allocator
u_egress_a,          spey_egress             core                  Frame buffer, class queues, gate control list,
u_egress_b                                                         transmission selection
u_frer               spey_frer               core                  Stream CAM, elimination pipeline, stream table,
                                                                   recovery history, sequence generation
u_tsx                spey_tsx                core                  TSN and lane time bases, two translators
u_regs               spey_regs               ctrl, core            AXI4-Lite slave, register windows, interrupt
u_occ_core,          spey_occ                core, lane_tx, scan   On-chip clock controllers for capture
u_occ_lane
===================  ======================  ====================  =================================================

SRAMs, clock gates, clock multiplexers and synchronizers are reached only through
the wrappers spey_sram_*, spey_clock_gate, spey_clock_mux, spey_sync,
spey_pulse_sync, spey_reset_sync and spey_async_fifo.

Each unit answers the register accesses to its own window (interface, section 2).
An access to an offset that the unit does not use, and a write to a read-only
word, are answered with SLVERR and change nothing.

1.4 Size
--------

The estimate of the requirements was about 32,000 instances. The block as
placed and the figures that set its size are given below.

==============================  ==============================  ===========================================
Figure                          Value                           Source
==============================  ==============================  ===========================================
Stream contexts (STREAM_COUNT)  32, the lowest value of its     rtl/spey_gw.sv
                                range of 32 to 64
Scan flops                      9,330 (7,751 core, 1,182 lane,  Release 2.3 run, scan chains
                                397 slow)                       (runs/release_2_3.rst)
Core flops of the stream CAM    1,600 (50 an entry)             Counted in rtl/spey_frer_cam.sv
Macro pins tied to constants    1,298                           Counted in the port maps of
                                                                rtl/spey_sram_*.sv and their instances
Cells after synthesis           68,892                          Release 2.3 run, sign-off size check
Cells as placed, fill left out  88,964 with the 8 macros        Release 2.3 run (runs/release_2_3.rst)
==============================  ==============================  ===========================================

The register count sets the size. Every register except those of the clock
controllers and their reset synchronizers is a scan flop, and the 16 chains of
at most 600 flops, each within one test clock domain, leave 13 chains and
7,800 flops to the core domain. The core domain holds 7,751, which leaves 49.
Scan replaces each register with its scan twin, so it adds no cell per
register, only a buffer at each of the 16 scan outputs.

Each CAM entry holds a valid bit and a 48-bit destination address (section
5.1) and registers its compare result, which makes 50 core flops an entry.
A further entry therefore does not fit the chains, and STREAM_COUNT stays at
the lowest value of its range.

The SRAM wrappers add no logic beyond the enables of the single-port macros.
Their port maps and the gate lists' instances tie 1,298 macro pins to
constants (delay selects, BIST inputs, unused inputs of the two-port macros
and the gate lists' write masks). Placement gives every tied pin a tie cell of
its own, and the global-route stage merges ties of one kind with one load
each within 20 um, up to 8 loads. A tied macro input keeps its own tie there,
since its diode is a second load, and the last flow stage merges those ties
within 40 um, up to 8 loads with the diodes counted.

Placement, the clock trees, the clock gate copies and the timing and hold
repairs add the cells between synthesis and placement. The last count by kind,
on the final database of closing run C, found 22,275 buffers, 3,268 clock
gates and 2,874 tie cells among 91,638 placed cells (runs/utilization.rst,
section 1).

The estimate was missed on the register count: the 9,330 scan flops alone are
more than a quarter of 32,000 instances, before the logic between them. The
first synthesis gave 114,000 logic cells at STREAM_COUNT 48 and needed 21
chains (runs/first_synthesis.rst, section 2, run A). It reached 16 chains
through STREAM_COUNT 32, clock gates for registers that share an enable, one
shared translator, one block manager for both egress buffers, a CAM that
matches the destination address alone, and narrower read paths and counters
(runs/first_synthesis.rst, section 3). These changes keep every function of
this specification, with the one restriction of section 5.1 that two streams
cannot share a destination address. No logic was added to reach a size.

2 Lane link
===========

2.1 Symbols and words
---------------------

The lane carries one 16-bit symbol per lane clock, with a K flag for each byte.
Two symbols form a 32-bit lane word, high symbol first. Only the top byte of a word
can be a control code, and the receiver aligns words on a symbol whose upper K flag
is set. The control words are listed below.

=======  ======  =====================  ================  ==============
Code     Name    Bits 23-16             Bits 15-8         Bits 7-0
=======  ======  =====================  ================  ==============
0xBC     IDLE    0x00                   0x00              0x00
0x1C     INIT    0x01 request,          0x00              0x00
                 0x02 acknowledge
0x5C     SDF     VC                     0x00              0x00
0xFD     EOP     0x00                   0x00              valid bytes of
                                                          the last word
                                                          (0 means 4)
0xFE     EEP     0x00                   0x00              0x00
0x7C     EDF     sequence number        CRC-16 high       CRC-16 low
0x3C     ACK     sequence number        0x00              CRC-8
0x9C     NACK    sequence number        0x00              CRC-8
0xDC     FCT     VC                     sequence number   CRC-8
=======  ======  =====================  ================  ==============

A data frame is an SDF, up to 64 data words, at most one end marker (EOP or EEP)
and an EDF. It carries words of one packet only, so a transmitter ends the data
frame at every end marker and a new packet always starts in a new data frame. The
CRC-16 is CRC-16/CCITT-FALSE (polynomial 0x1021, initial value 0xFFFF) over every
byte from the SDF to the end marker and then the EDF's code and sequence number,
most significant byte of each word first, so a damaged sequence number fails the
CRC. The
CRC-8 of ACK, NACK and FCT uses polynomial 0x07 with initial value 0 over bits 31
to 8 of the word.

2.2 Sequence numbers and retry
------------------------------

Data frames and flow-control tokens (FCTs) share one 8-bit sequence space in each
direction, and both are retried. The transmitter keeps up to eight unacknowledged
frames or tokens in the retry buffer. ACK n acknowledges everything up to n. NACK n
asks for a replay from the oldest unacknowledged frame and acknowledges n-1.

The receiver delivers only the next expected sequence number. A repeat with a good
CRC is acknowledged and not delivered. A bad CRC or a gap is answered with one NACK
until the next delivery or time-out. If the oldest unacknowledged frame waits 2,048
lane_tx cycles without an acknowledgement, the transmitter replays from it.

2.3 Flow control
----------------

Each FCT gives the far end credit for one data frame on one VC. A transmitter sends
a new data frame on a VC only while it holds credit for that VC, and a replay spends
no credit. The gateway grants tokens only against egress space (section 4.2).

2.4 Link initialization
-----------------------

A reset of the lane or of the core, or any link loss, starts a link initialization.
For 512 lane_tx cycles the side sends INIT requests and ignores every word it
receives, so that words sent before the far end restarted cannot be taken for an
answer. This hold-off assumes a lane round trip under 250 words. The side then
answers an INIT request or acknowledge with INIT acknowledges. When it has sent 16
and received one, it sends IDLE and goes up on the first two words from the far end
that are not INIT words. These two words, and words that arrive before the receiver
opens 8 to 9 lane_rx cycles later, are not taken. A frame or FCT among them is
recovered by retry but is not counted. The frames and FCTs that follow it until
the replay count in RX_ERRORS for their sequence gap. A frame whose SDF is refused
and whose EDF is taken counts there once, as an EDF outside a frame. Up, any INIT
word received is a link loss, and so is an INIT request in the ready state. A side
that stays in the acknowledge or ready state for 2,048 cycles starts again.

At every link loss and at link up both sides start from sequence number 0 with an
empty retry buffer and no credit, so a reset of either end never leaves the other
with stale sequence numbers or credit. Credit is counted in 4 bits a VC, so the far
end never holds more than 15 tokens of one VC. While the link is down the gateway
accepts no data, grants no token and sends no ACK, and the core abandons every
partial lane packet. Ethernet frames that arrive while the link is down wait in the
lane-bound buffer and leave after link up. A lane-bound packet of which a data
frame has been sent when the link is lost is not resumed: its remaining pages are
freed unsent and the frame is counted in LOST.

The lane retry model (make model) checks this procedure with a window of 2,
sequence numbers modulo 4, two resets and a channel that loses and damages words.
It found three faults in a simpler procedure, each now a bench case: a side that
went up on acknowledges from an earlier epoch, a side that went up on an IDLE sent
before the far end restarted, and a side left waiting forever when every
acknowledge of the far end was lost.

3 Packets and frames
====================

3.1 Lane packet
---------------

A lane packet is a header word, two timestamp words, the payload and an EOP. The
header word holds the stream handle in bits 7-0 (Ethernet to lane) and is otherwise
0. The timestamp is 64 bits in the sender's time, high word first. The payload is
packed big-endian and is at most 1,492 bytes, and the EOP gives the number of valid
bytes in the last payload word. A lane packet without payload leaves each port as a
64-byte frame of header, timestamp, 28 zero bytes and FCS.

3.2 Ethernet frame
------------------

The gateway sends and receives the frame below after the preamble and SFD.

============  ======================================================
Bytes         Field
============  ======================================================
0-5           Destination address
6-11          Source address
12-13         0x8100
14-15         PCP, DEI (0), VID
16-17         R-TAG EtherType 0xF1C1
18-19         Reserved, 0
20-21         Sequence number
22-23         EtherType
24-31         Timestamp, TSN time, most significant byte first
32-           Payload, 0 to 1,492 bytes
              Zero padding to 60 bytes
last 4        FCS (IEEE 802.3 CRC-32)
============  ======================================================

The largest frame is 1,528 bytes. A received frame longer than that is counted in
RX_BAD of its port, its lane packet is freed or ended with EEP, and its sequence
number is not committed. Lane to Ethernet, the destination address, VID
and EtherType come from the VC's registers, the PCP from the VC's TAG register, the
source address from the port's register, and the sequence number from the VC's
sequence generator. Each VC's R-TAG sequence number starts at 0 after a core reset
and runs on over lane resets and link losses. Ethernet to lane, a frame without 0x8100 at bytes 12-13 or 0xF1C1 at bytes 16-17 is discarded
and counted. Bytes 24-31 are not forwarded: the lane packet's timestamp is the
MAC's SFD timestamp restated in lane time. Padding cannot be told from payload, so a
padded frame reaches the lane with its padding.

4 Memories and space
====================

4.1 Macros
----------

The eight macros are the kit's SRAMs. The slow-corner clock-to-output is given
because it decides the read paths.

==================  ================================  ===============  ==============  =================
Use                 Macro                             Size (um)        Clock to out,   Ports
                                                                       slow (ns)
==================  ================================  ===============  ==============  =================
Lane retry buffer   RM_IHPSG13_2P_512x32_c2_bm_bist   685.5 x 219.8    6.56            lane_tx write,
                                                                                       lane_tx read
Lane-bound buffer   RM_IHPSG13_2P_512x32_c2_bm_bist   685.5 x 219.8    6.56            core write,
                                                                                       lane_tx read
Egress A buffer     RM_IHPSG13_1P_512x64_c2_bm_bist   784.5 x 191.3    6.42            core
Egress B buffer     RM_IHPSG13_1P_512x64_c2_bm_bist   784.5 x 191.3    6.42            core
Egress A gate list  RM_IHPSG13_1P_256x32_c2_bm_bist   416.6 x 118.8    5.13            core
Egress B gate list  RM_IHPSG13_1P_256x32_c2_bm_bist   416.6 x 118.8    5.13            core
Stream table        RM_IHPSG13_1P_64x64_c2_bm_bist    784.5 x 64.4     5.15            core
Recovery history    RM_IHPSG13_1P_64x64_c2_bm_bist    784.5 x 64.4     5.15            core
==================  ================================  ===============  ==============  =================

A 512x64 read at the slow corner leaves 8.333 - 6.42 x 1.05 - 0.25 = 1.34 ns for
the wire to the capturing flop and its setup. Every read port therefore feeds a
flop directly, placed at the macro's pin edge, and logic starts in the next cycle.
A_DLY and B_DLY are tied high and the BIST inputs are held inactive.

The flops at the read ports have no reset, because each is loaded before its
value is used. The gate list's read register (list_data) is the exception and
is reset to 0 with the core logic. It also carries the answer of a gate list
read, and the unit's read data show it for one cycle before reg_ready. Without
the reset, a list read before the first list change showed the power-up value
in that cycle, because no fetch or read-ahead step had loaded the register. The
register block never takes the read data in that cycle.

4.2 Egress buffers and tokens
-----------------------------

Each egress frame buffer holds 4 KB as 64 blocks of 64 bytes (eight 64-bit
entries). A packet is stored as a descriptor entry, a timestamp entry and its
payload, so it uses at most 24 blocks (1,508 bytes). The header, padding and FCS
are not stored, because the framer inserts them on the way to the MAC. Each VC
writes its current packet into a chain of blocks of its own, and a committed packet
joins its class's list.

Both buffers receive the same writes, so one block manager (u_egress_space) places
every packet at the same blocks in both, and each port reads its own copy. Class
order is the same on both ports, so a small count per class tells which port is
behind, and a packet's blocks return to the free list when the later port has sent
or dropped it. Free space therefore follows the slower port. A rewind frees the
blocks written after the VC's last commit, and the replay takes them again against
the token that still backs it.

One data frame (64 words) can bring at most 5 blocks. The token allocator keeps a
standing reserve of 5 blocks for every VC and lends one completion reserve of 19
blocks to one started packet at a time, so 8 x 5 + 19 = 59 of the 64 blocks are
spoken for. Every VC can therefore start a packet, and every started packet can
finish. A token is granted only if both buffers can hold it, and a granted token is
never withdrawn. A head frame that fits no window of its class through one whole
gate cycle is dropped and counted, so that reserved space always returns. A
frame fits when its class's gate is open and the time until it closes covers the
frame's transmit time, so a frame that waits only behind another class or a
pending change is never dropped. A window runs from a gate's opening to its
closing, across entries and cycle ends, counted up to the horizon and from the
entry that the read-ahead has reached. The head frame of a class that no entry
opens is dropped too. While a class's gate is closed, its queued packets keep their
blocks, so tokens for other VCs can wait until those packets are sent or dropped.

4.3 Lane-bound buffer
---------------------

The lane-bound buffer holds 8 pages of 64 words, each page one lane data frame. A
page is released to the lane when its packet needs another page or closes, so an
end marker never needs a page of its own. Once a VC has started a packet from one
RMII port, that port keeps the VC until the packet's last page has been taken, so
the two ports' packets never interleave on a VC. A passed copy that fails before
any of its pages has left is freed without being sent; once a page has left, the
last page carries EEP. A passed copy refused or abandoned for want of a page is not
committed, so the other port's copy can take its place.
Page descriptors (page, VC, words, end marker) cross from the core to lane_tx, and
freed pages cross back, through two small Gray-pointer FIFOs. Each VC is released
in its own order, so a VC without credit blocks no other. A VC without credit may
hold at most six pages, and a VC with credit may use all eight (six waiting, one
filling and one being sent). When no page is free, a standby copy is dropped before
a passed frame is refused. While a VC without credit holds six pages, two remain for
the other VCs, so frames that both ports receive at once for other VCs can be lost
for want of a page.

5 Fixed-latency pipelines
=========================

5.1 Elimination
---------------

A tag is the destination address, VID and sequence number of a received frame,
and arrives in the core domain at cycle E0. The CAM compare array, its encoder
and the single-port stream table and history macros are shared by cycle parity:
port A uses even cycles and port B odd cycles, so a tag waits at most one cycle for
its slot. Each port reads the macros two cycles after its compare and writes back
two cycles after the read. The decision (pass, discard or standby) leaves at E8
for every tag.

Each port holds one pending mark in registers (valid, stream handle, sequence
number), because each port receives one frame at a time. Both marks are compared
at every decision. A copy whose sequence number is pending on the other port is
held as a standby copy. The FCS result of a passed copy is a second
read-modify-write through the same slots: a good FCS commits the sequence number to
the history and drops the other port's standby copy, and a bad FCS clears the mark
and promotes the standby copy.

The CAM holds a valid bit and a destination address for each of the STREAM_COUNT
(32) streams, and the VID of each stream is held in its stream table entry and
compared in the compute stage. This keeps an entry to 49 flops, at the price that
two streams cannot share a destination address. The recovery window is 24
sequence numbers.

A write-back register holds the last history entry written, with its handle, and
the compute stage takes it in place of the macro's data when the handles match.
This is the only bypass. An AXI access to either macro uses a cycle in which
neither port has a read or write-back pending. The recovery state of a stream
returns to take-any when its last-seen time is older than the programmed interval.

5.2 Transmission selection
--------------------------

Each gate list macro holds an administrative and an operational list of 128
entries. Software writes only the administrative list, which replaces the
operational one at a cycle start at the programmed time. A read-ahead over the
operational list keeps, for each class, the time until its gate next closes. While
a list change is pending, that time is limited to the time left before the change.
The read-ahead does not continue into the new list, so a frame that would fit
across the change is held until the change (design review, case C5).

The read-ahead counts in units of 64 ns up to a horizon of 2,047 units (131 us),
beyond the 1,951 units of a maximum frame. After each entry change it walks the
list from the next entry, one entry per two cycles and across cycle ends. At
each step it adds the entry's interval, or the time left to the cycle end, to
its offset, until every open class has met a closed entry or the offset reaches
the horizon. The time left to the cycle end is kept at 6,144 units at most,
which is past the horizon from any offset, so the 13-bit sums never wrap. The
time kept is therefore exact, up to the horizon, for every interval that an
entry can hold (24 bits of ns).

The change time is found by a search of 3 to 59 core cycles after the request
(interface, section 2.6). While the search runs, the time left before the change
reads 0, so no class fits and no frame starts, as at a change that is due.

While rmii_rst_n holds the MACs in reset, an egress port selects no frame, so
neither the gate states nor the fit check apply. A frame selected before the reset
and not yet started by the framer returns to the head of its class and is selected
again after the reset. The first selection after the reset waits until the
transmit time of the frame that the reset cut has run out.

In one core cycle each egress port combines the gate states of the current entry,
the check that the head frame of each class ends before its gate closes, and strict
priority over eight classes (class 7 highest). A frame's transmit time is computed
when it is queued and counts the preamble, header, timestamp, payload, padding, FCS,
interframe gap and an allowance of 1,000 ns for the path to the RMII clock domain,
and the sum is rounded up to whole 64 ns units. The path
must meet 8.333 ns in capture as in functional mode.

6 Time
======

The TSN and lane time bases are 64-bit nanosecond counters in the core domain, each
advanced every core cycle by its own step (Q8.24 ns, reset value 8.333333 ns). One
translator computes

    t_out = ref_out + (t_in - ref_in) x ratio

with ratio in unsigned Q2.30 and the difference saturated to a signed 40-bit value.
The product is rounded toward minus infinity.
The reference pair and ratio of each direction are set by software. After reset
both time bases start at 0 and both directions are the identity.

The translator is shared by four requesters: the two framers restate lane time in
TSN time as they read each frame's timestamp entry, and the two Ethernet-to-lane
parsers restate each SFD timestamp in lane time. It serves them in turn and takes
14 cycles, so a result comes within 56 cycles. A lane timestamp is therefore
restated with the reference values in force when its frame leaves, not when it was
received. The lane timestamp of a received frame is the TSN time at the rmii_clk edge
that samples the first dibit after the SFD, restated in lane time. The MAC passes
the TSN time at which the SFD event reaches the core, and the translator removes
the fixed crossing latency of 101 ns as part of its difference for the two
Ethernet-to-lane requesters. The timestamp varies by about 4 ns with the phase of
the two clocks.

7 Clocks, modes and resets
==========================

7.1 Clocks
----------

Each clock below enters on the port of its name.

============  ===========  =========================================  ===================
Clock         Period (ns)  Source                                     Timed in modes
============  ===========  =========================================  ===================
core_clk      8.333        Chip clock pad                             func, capture
ctrl_clk      16.667       Chip divider, synchronous 2:1 with core    func
lane_tx_clk   10.0         SerDes reference, asynchronous             func, capture
lane_rx_clk   10.0         SerDes recovered clock, asynchronous       func
rmii_clk      20.0         Board oscillator shared by both PHYs       func
scan_clk      40.0         Tester                                     shift, capture
============  ===========  =========================================  ===================

The transmit data leave with the forwarded clock lane_tx_fwd_clk. ctrl_clk is
constrained as a generated clock of core_clk divided by two, and the paths between
the two are timed as synchronous. A ctrl request reaches the core as a toggle, so
the core takes it once although it sees it for two cycles. Its address, data and
write flag load only while no request is outstanding, so they hold from the toggle
until the answer. Every other pair of clocks is asynchronous, and its crossings
are two-flop synchronizers or Gray-coded FIFOs. Inside a clock domain, four
one-stage synchronizers sample the synchronized resets that logic on that clock
must see on its edges (section 7.3).

7.2 Modes
---------

In shift every flop is clocked by scan_clk. In capture, u_occ_core and u_occ_lane
each pass exactly one launch and one capture pulse of their functional clock after
scan_en falls, and the lane receive flops run on lane_tx_clk through a multiplexer
selected by test_mode. The ctrl and RMII flops capture on scan_clk.

7.3 Resets
----------

Each domain has its own asynchronous active-low reset (core_rst_n, ctrl_rst_n,
lane_rst_n, rmii_rst_n), asserted asynchronously and released through a
synchronizer in every clock domain that it resets. Both halves of every crossing are
reset when either side's reset is asserted, except the register crossing, whose
request flops and toggles are reset by core_rst_n alone, and the count of sent RMII
frames, which crosses on core_rst_n alone.

Logic that one reset leaves running sees that reset only on its own clock edges,
so that all its flops see one value at an edge. Four one-stage synchronizers
(spey_sync with one stage) each sample a synchronized reset that is asserted at
once, and each level falls at the first or second edge of its clock after the
reset is asserted and rises one edge after the synchronized reset is released:

- u_lane_up_core and u_rmii_up_core, on core_clk, sample the synchronized
  lane_rst_n and rmii_rst_n. The core halves of the lane and RMII crossings are
  cleared from these levels, and the converter reads them. With one stage the
  level falls no later than a Gray pointer cleared by that reset reaches the
  core through its two stages.
- u_rmii_up_rmii, on rmii_clk, samples the synchronized rmii_rst_n. Both RMII
  transmitters and the RMII halves of their transmit FIFOs are cleared from it,
  since the toggle that carries each sent frame to the core is reset by
  core_rst_n alone and reads the transmitter.
- u_ctrl_up_ctrl, on ctrl_clk, samples the synchronized ctrl_rst_n, and the AXI
  slave's handshake flops are cleared from it.

Each is timed as a register of its clock, and the setup or recovery slack of its
readers' paths is its time to settle: at least 3.7 ns in func at the slow corner
(``make sampler_slack`` on release 2.3's sign-off views). In test mode every
reset pin is driven from its reset port.

The effect of each reset alone is given below.

===========  ==============================================================================
Reset        Effect
===========  ==============================================================================
core_rst_n   Core logic, the core halves of every crossing and the far halves of the lane,
             RMII and ctrl crossings return to reset. The lane link goes down and
             re-initializes, so the far end also clears its sequence numbers and credit.
             An AXI transaction in progress is answered with SLVERR and read data 0. The
             AXI ready outputs are low from the second ctrl_clk edge after core_rst_n
             falls until the fourth ctrl_clk edge after it rises. Configuration is lost.
ctrl_rst_n   The AXI slave returns to reset. Its valid outputs go low at once and its
             ready outputs at the first or second ctrl_clk edge. No register changes.
             An access already passed to the core completes with its own address and
             data, and its answer is discarded. The slave accepts again after that
             answer; with none outstanding, its ready outputs rise at the fifth
             ctrl_clk edge after the release.
lane_rst_n   The lane logic and the lane-bound queue return to reset, the link goes down
             and re-initializes with the far end. The converter sees the reset through
             the sampled level within two core_clk edges. The lane packet being
             received is abandoned and its egress space freed. An Ethernet frame being
             written to the lane-bound buffer is lost and its pending mark cleared.
rmii_rst_n   Both MACs and the core halves of their FIFOs return to reset. The receivers
             clear at once, and the transmitters at the first or second rmii_clk edge
             after rmii_rst_n is asserted. A frame being received is abandoned, and
             frames arriving during the reset are ignored. On each port the frame
             whose header the framer has started is cut: its
             entries are read out and its blocks freed as for a sent frame, and it
             counts in the egress port's TX_FRAMES but not in the MAC's. A frame
             whose last dibit has left txd counts in both. Every other frame stays
             queued, because the egress queues are core logic, and leaves both ports
             after the reset.
===========  ==============================================================================

While a domain is in reset no port accepts a transfer into the logic behind it.

8 Floorplan and clocking
========================

The core is a 1.3:1 rectangle at 52% starting utilization, counting cells and
macros. The macros cover 801,459 um2. The outline is fixed from the first
synthesis, and its figures are in the README with the run that made them.

The macros follow the data flow. The two 512x32 two-port macros stand against the
west edge with their pins facing the lane logic between them, one in the southwest
corner and one below a strip about 120 um deep along the north edge. The strip
keeps the northwest corner free for the core clock pin and u_occ_core. The 512x64
buffers stand at the northeast and southeast corners, and each gate list sits
against the east edge next to its own buffer. The two 64x64 macros lie horizontally
in the centre with their pins facing each other across the elimination logic.
Channels between macros are at least 60 um.

The core clock enters at the northwest corner, and the farthest core sinks lie
about 2.8 mm of Manhattan distance away, in the egress corners. The insertion delay
budget is 3.0 ns on core and 2.7 ns on lane from the port, controller included,
with 0.6 ns and 0.5 ns of skew. u_occ_core sits at the entry and drives a placed
trunk of large buffers on Metal4 and Metal5 with double width and spacing.

Signals use Metal1 to Metal5. The grid has Metal1 rails, Metal5 straps that also
cross each SRAM's Metal4 supply pins, and TopMetal1 straps that are the block's
supply pins, upright at a pitch of 75.6 um for each net. The chip joins them
from horizontal TopMetal2 straps, one of each net every 150 um, and the drop
analysis feeds the grid at those crossings. The static drop must stay within
2.5% on each rail.

Every macro input, clock pins included, and every gate that a macro output
drives has an antenna diode of its own (sg13g2_antennanp) on its net within
40 um of its pin, outside the 10 um halo at a macro. An SRAM's own wire takes
up to 41% of an input's antenna ratio, and a diode or driver protects a gate
only from the metal layer that joins it, so a diode at each pin is joined on
the lowest layers whatever route the net takes. The diodes go in before
global routing; a macro clock pin, and a pin or gate that a later repair's
buffer parts from its diode, takes its diode in the last stage, after the
clock stages and every repair, and keeps its place. The floorplan check fails
where a pin has no diode within 40 um. The antenna ratios are checked on the
final GDS with the SRAM layouts, each diode or driver counted from the layer
that joins it, against the technology LEF's 200. A metal ratio of up to 220
may stand and is listed.

The design has 16 scan chains of at most 600 flops, each within one test clock
domain: core, lane (transmit and receive flops) and slow (ctrl and RMII). The sum
over the three domains of ceil(flops/600) must be 16 or fewer, which sets
STREAM_COUNT within 32 to 64 (section 1.4).

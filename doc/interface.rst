.. ============================================================================
.. interface.rst  Ports, registers and ordering rules of spey_gw
.. ============================================================================

===========================
spey_gw interface
===========================

1 Ports
=======

The block's ports are listed below by interface. Directions are seen from the
block. The side is the block edge on which the pin is placed.

1.1 Clocks and resets
---------------------

================  =====  ==========================================  =========
Port              Dir    Function                                    Side
================  =====  ==========================================  =========
core_clk          in     Core clock, 120 MHz                         northwest
core_rst_n        in     Core reset, asynchronous, active low        north
ctrl_clk          in     AXI clock, 60 MHz, core_clk divided by two  north
ctrl_rst_n        in     AXI reset, asynchronous, active low         north
lane_tx_clk       in     Lane transmit clock, 100 MHz                west
lane_rx_clk       in     Lane receive clock, 100 MHz, recovered      west
lane_rst_n        in     Lane reset, asynchronous, active low        west
rmii_clk          in     RMII reference clock, 50 MHz                east
rmii_rst_n        in     RMII reset, asynchronous, active low        east
================  =====  ==========================================  =========

1.2 Lane
--------

The lane ports connect to the SerDes parallel interface. Receive data are sampled
on the rising edge of lane_rx_clk with an input delay of 1.0 ns to 4.5 ns at the
pin. Transmit data leave on the rising edge of lane_tx_clk and must meet an output
delay of 4.5 ns against lane_tx_fwd_clk at its pin.

================  =====  =====  ==================================================
Port              Dir    Width  Function
================  =====  =====  ==================================================
lane_rx_data      in     16     Received symbol, bits 15-8 first byte
lane_rx_k         in     2      Control flag of bits 15-8 (bit 1) and 7-0 (bit 0)
lane_tx_data      out    16     Transmitted symbol
lane_tx_k         out    2      Control flags of the transmitted symbol
lane_tx_fwd_clk   out    1      Forwarded lane_tx_clk
================  =====  =====  ==================================================

1.3 RMII
--------

Both ports share rmii_clk. Inputs have 2.0 ns to 10.0 ns of input delay and outputs
11.0 ns of output delay, both at the pin. The first dibit of each byte carries its
two least significant bits.

=======================  =====  =====  ======================================
Port                     Dir    Width  Function
=======================  =====  =====  ======================================
rmii_a_rxd, rmii_b_rxd   in     2      Receive dibit
rmii_a_crs_dv,           in     1      Carrier sense and data valid
rmii_b_crs_dv
rmii_a_rx_er,            in     1      Receive error, marks the frame bad
rmii_b_rx_er
rmii_a_txd, rmii_b_txd   out    2      Transmit dibit
rmii_a_tx_en,            out    1      Transmit enable
rmii_b_tx_en
=======================  =====  =====  ======================================

1.4 AXI4-Lite
-------------

The slave runs on ctrl_clk with a 16-bit byte address and 32-bit data. The budgets
are 6.7 ns each way from the mean clock arrival at the registers. Only full-word
accesses are supported: a write with any write strobe low is answered with SLVERR
and changes nothing. Address bits 1 and 0 are not decoded, so an access reaches
the word that contains its byte address.

The time from a request to its response is not specified. It differs between units
and is a few core cycles, so a master must rely on the handshake alone. Section 3.1
gives the order in which transactions are served.

================  =====  =====  ==========================================
Port              Dir    Width  Function
================  =====  =====  ==========================================
s_axi_awaddr      in     16     Write address
s_axi_awvalid     in     1
s_axi_awready     out    1      Accepted together with the write data
s_axi_wdata       in     32
s_axi_wstrb       in     4      Must be 0xF
s_axi_wvalid      in     1
s_axi_wready      out    1
s_axi_bresp       out    2      OKAY, or SLVERR (section 3)
s_axi_bvalid      out    1
s_axi_bready      in     1
s_axi_araddr      in     16     Read address
s_axi_arvalid     in     1
s_axi_arready     out    1
s_axi_rdata       out    32
s_axi_rresp       out    2
s_axi_rvalid      out    1
s_axi_rready      in     1
irq               out    1      Level interrupt, ctrl_clk domain
================  =====  =====  ==========================================

The slave passes each accepted request to the core side as a toggle, and the core
side answers with a toggle of its own. The core side sees the request at a rising
edge of core_clk and starts the access at the next one. Each unit registers its
select and write strobe, so a unit that holds configuration registers acts one
cycle after the access starts. The following table gives the core_clk cycles from
the edge that sees the request to the edge that changes the answer toggle. The
ctrl side registers the answer toggle once, and the response follows at the second
rising edge of ctrl_clk after it changes. A write has reached its register when it
is answered.

==========================================  ======  ======
Access                                      Read    Write
==========================================  ======  ======
Global registers, window 0x0000             4       4
Lane, RMII and lane-bound queue windows     4       4
Converter, time, elimination and egress     5       5
Egress gate list, offsets 0x400 to 0x5FC    6       5
Unused window, or write strobe not 0xF      4       4
==========================================  ======  ======

1.5 Test
--------

============  =====  =====  ==================================================
Port          Dir    Width  Function
============  =====  =====  ==================================================
scan_clk      in     1      Shift clock, 25 MHz, also the slow capture clock
scan_en       in     1      Shift enable
test_mode     in     1      Test mode: clock controllers and reset bypass
scan_in       in     16     Chain inputs
scan_out      out    16     Chain outputs
============  =====  =====  ==================================================

The tester must hold scan_clk low while scan_en changes. In shift and capture
the tester drives scan_in and every functional input between 5 ns and 10 ns
after the rising edge of scan_clk at its pin, and strobes every output 10 ns
before the next rising edge. The inputs change after the clock has reached the
registers, whose insertion delay is up to 3.5 ns.

2 Registers
===========

The address space is divided into windows of 4 KB, one for each unit. An access to
an unused window or offset is answered with SLVERR. A read answered with SLVERR
returns 0 as its data, also when a core reset cuts it. Reads from an unused offset
of the lane and converter windows are the exception, and their data are not defined.
Registers are 32 bits wide and reset to 0 unless stated. Bits that a register does
not list read 0, and writes to them are ignored.

Counters (RO) count events from reset and wrap. RMII RX_GOOD and TX_FRAMES have 24
bits and every other counter 16 bits, read as the low bits of the register. No
counter can be written. Counters are cleared by core_rst_n. LOST and
STANDBY_DROPPED are also cleared by lane_rst_n.

A write to a read-only word (RO), counter or not, leaves the word unchanged and is
answered with SLVERR in every window. The time window holds no read-only word.

2.1 Global, window 0x0000
-------------------------

=======  ============  ======  ======================================================
Offset   Name          Access  Fields
=======  ============  ======  ======================================================
0x000    ID            RO      0x53504757
0x004    SCRATCH       RW
0x008    IRQ_STATUS    W1C     Bit 0 link state changed, bit 1 a frame was lost,
                               set by a count of E2L_LOST, LOST or either
                               port's DROPPED_OVERSIZE
0x00C    IRQ_ENABLE    RW      Same bits; irq is the OR of status and enable
=======  ============  ======  ======================================================

2.2 Lane, window 0x1000
-----------------------

=======  ============  ======  ======================================================
Offset   Name          Access  Fields
=======  ============  ======  ======================================================
0x000    STATUS        RO      Bit 0 link up
0x004    RX_FRAMES     RO      Data frames delivered
0x008    RX_ERRORS     RO      Data frames and FCTs with a bad CRC or a sequence
                               gap, frames cut short, and EDFs outside a frame
0x00C    TX_REPLAYS    RO      Replays started by a NACK or a time-out
=======  ============  ======  ======================================================

2.3 Converter, window 0x2000
----------------------------

Each VC v (0 to 7) has three registers at 0x100 + 0x20 x v. The source address
belongs to the port, because the A and B networks see the gateway as two stations.

=============  ============  ======  =================================================
Offset         Name          Access  Fields
=============  ============  ======  =================================================
0x000          E2L_DISCARD   RO      Frames without 802.1Q tag, R-TAG or stream,
                                     also frames that end before byte 22
0x004          E2L_LOST      RO      Frames lost for want of a lane-bound page, or
                                     arriving while lane_rst_n holds the lane in
                                     reset
0x008          L2E_PACKETS   RO      Lane packets committed to the egress buffers
0x010          SA_A_HI       RW      Bits 15-0: port A source address 47-32
0x014          SA_A_LO       RW      Port A source address 31-0
0x018          SA_B_HI       RW      Bits 15-0: port B source address 47-32
0x01C          SA_B_LO       RW      Port B source address 31-0
VC + 0x00      DA_HI         RW      Bits 15-0: destination address 47-32
VC + 0x04      DA_LO         RW      Destination address 31-0
VC + 0x10      TAG           RW      Bits 31-16 EtherType, 14-12 PCP, 11-0 VID
=============  ============  ======  =================================================

2.4 Time, window 0x3000
-----------------------

The two time bases are read and loaded as 64-bit values. A read of TSN_TIME_HI or
LANE_TIME_HI takes a snapshot of the matching low word, and a read of either LO
register returns the snapshot of the last HI read. A write of TSN_TIME_LO or
LANE_TIME_LO loads the time formed with the last word written to either HI register
and clears the fraction. The reference registers take each word as it is written,
so a 64-bit reference changes in two steps (section 3.5).

=======  ==============  ======  ====================================================
Offset   Name            Access  Fields
=======  ==============  ======  ====================================================
0x000    TSN_TIME_HI     RW      TSN time 63-32, ns
0x004    TSN_TIME_LO     RW      TSN time 31-0
0x008    LANE_TIME_HI    RW      Lane time 63-32, ns
0x00C    LANE_TIME_LO    RW
0x010    TSN_STEP        RW      ns per core cycle, Q8.24, reset 0x08555555
0x014    LANE_STEP       RW      Same, reset 0x08555555
0x020    L2T_REF_IN_HI   RW      Lane to TSN: reference in lane time
0x024    L2T_REF_IN_LO   RW
0x028    L2T_REF_OUT_HI  RW      Lane to TSN: reference in TSN time
0x02C    L2T_REF_OUT_LO  RW
0x030    L2T_RATIO       RW      Q2.30, reset 0x40000000
0x040    T2L_REF_IN_HI   RW      TSN to lane: reference in TSN time
0x044    T2L_REF_IN_LO   RW
0x048    T2L_REF_OUT_HI  RW      TSN to lane: reference in lane time
0x04C    T2L_REF_OUT_LO  RW
0x050    T2L_RATIO       RW      Q2.30, reset 0x40000000
=======  ==============  ======  ====================================================

2.5 Elimination, window 0x4000
------------------------------

CAM entry i (i below STREAM_COUNT) is at 0x400 + 8 x i. The stream table and the
recovery history are reached through TABLE_CMD. A read of TABLE_CMD returns the
last command with the busy bit in bit 31, which equals TABLE_STATUS bit 0, so
software can poll either register after a command. Tables 2 and 3 are answered
with SLVERR. An index at or above STREAM_COUNT reaches an entry that no stream
uses.

==============  ==============  ======  ===============================================
Offset          Name            Access  Fields
==============  ==============  ======  ===============================================
0x000           CONTROL         RW      Bits 15-0 recovery reset interval, us (0 never)
0x004           TABLE_CMD       RW      Write: bit 31 start, 30 write, 9-8 table
                                        (0 stream table, 1 history), 5-0 index.
                                        Read: bit 31 busy, 30 write, 8 table, 5-0
                                        index of the last command
0x008           TABLE_DATA_HI   RW      Entry bits 63-32
0x00C           TABLE_DATA_LO   RW      Entry bits 31-0
0x010           TABLE_STATUS    RO      Bit 0 busy
0x020           PASSED          RO      Sequence numbers committed: passed copies
                                        with a good FCS, and standby copies
                                        promoted in their place
0x024           DISCARDED       RO      Copies discarded: duplicates, copies
                                        outside the window (also in
                                        OUT_OF_WINDOW), and standby copies dropped
                                        when the first copy commits
0x028           OUT_OF_WINDOW   RO      Copies outside the recovery window
0x02C           NO_STREAM       RO      Frames that match no enabled stream
CAM + 0x0       CAM_HI          RW      Bit 31 valid, 15-0 DA 47-32
CAM + 0x4       CAM_LO          RW      DA 31-0
==============  ==============  ======  ===============================================

A stream table entry holds enable (bit 63), VC (bits 62-60), the VID (bits
43-32), the passed count (bits 31-16) and the discarded count (bits 15-0), which
counts the stream's copies as DISCARDED does. A frame belongs to stream i when CAM
entry i is valid and holds the frame's destination address, and stream table entry
i is enabled and holds the frame's VID. The CAM
matches on the destination address alone, so every stream must have its own
destination address; where two valid entries hold one address, the lower index is
taken. A history entry written as 0 puts the stream in the take-any state. The
history entry holds an armed bit (63), the last-seen time in units of 1,024 ns
(62-46), the recovery sequence number (39-24) and 24 history bits (23-0).

2.6 Egress, windows 0x5000 (A) and 0x6000 (B)
---------------------------------------------

Administrative gate list entry i (i below 128) is at 0x400 + 4 x i and holds the
gate states in bits 31-24 (bit c opens class c) and the interval in ns in bits
23-0.

=======  ================  ======  ===============================================
Offset   Name              Access  Fields
=======  ================  ======  ===============================================
0x000    GATE_CONTROL      RW      Bit 0 enable; 0 keeps every gate open
0x004    ADMIN_LENGTH      RW      Entries in the administrative list, 1 to 128
0x008    ADMIN_CYCLE_TIME  RW      Cycle time, ns
0x010    ADMIN_BASE_HI     RW      Base time 63-32, TSN ns
0x014    ADMIN_BASE_LO     RW      Base time 31-0
0x018    CONFIG_CHANGE     WO      Write 1 to request the list change; reads 0
0x01C    STATUS            RO      Bit 0 change pending
0x020    OPER_LENGTH       RO      Entries in the operational list
0x024    OPER_CYCLE_TIME   RO      Operational cycle time, ns
0x040    TX_FRAMES         RO      Frames sent
0x044    DROPPED_OVERSIZE  RO      Head frames that fitted no window of their
                                   class through a whole gate cycle
=======  ================  ======  ===============================================

A cycle starts at the base time plus a whole number of cycle times. The entries run
in order from the cycle start, each for its interval, and after the last entry its
gate states hold until the cycle ends.

A write of 1 to CONFIG_CHANGE starts a search for the first cycle start (base time
plus a whole number of cycle times) at least 512 ns after the request, and from
the end of the search ADMIN_BASE reads back that time. The write is answered with
SLVERR and ignored when ADMIN_LENGTH is 0 or above 128, or ADMIN_CYCLE_TIME is 0.

The search takes 8 x S + 3 core cycles (3 to 59). S is the number of values q
from 1 to 7 for which 8 x q - 7 + c is at most d, where c is the highest set bit
of ADMIN_CYCLE_TIME, and d is 7 when ADMIN_BASE lies ahead of the TSN time at the
request, and otherwise the highest bit in which the two differ, but at least 8.
The search counts 8 ns of TSN time for each of its core cycles. For a TSN_STEP of
8 to 8.5 ns it therefore ends before the change time, and a cycle start is passed
over for the next one only when it lies less than 59 x (TSN_STEP - 8 ns) + 1 ns
beyond the request plus 512 ns (21 ns at the reset TSN_STEP). A base time more
than 2^58 cycle times before the request, which needs a cycle time of 64 ns or
less, is caught up by 2^58 cycle times only, and the change then takes place when
the search ends, out of phase with the grid. When the first cycle start lies
beyond 2^64 - 1 ns, ADMIN_BASE reads the last cycle start below it, and the
change takes place when the search ends.

A frame is started only if it ends before its gate closes and, while a change is
pending, before the change time. No frame is started on the port while the search
runs, because the change time is not yet known. The check that a frame ends before
its gate closes is exact for every interval that an entry can hold.

The gate list macro holds two banks, and a list change swaps them. After a change
the administrative list therefore holds the former operational list, and software
writes every entry of the next list before it requests the next change. The
macro is not cleared by reset, so an administrative entry that has not been
written since reset reads back undefined data. This includes every entry of the
bank that becomes administrative at the first change, until software writes it.
ADMIN_LENGTH must not exceed the number of entries written since reset, counted
from entry 0.
A list that runs into an unwritten entry has undefined gate states and intervals,
and its frames can leave at other times, be held or be dropped.

2.7 RMII, windows 0x7000 (A) and 0x8000 (B)
-------------------------------------------

=======  ==========  ======  ===========================================
Offset   Name        Access  Fields
=======  ==========  ======  ===========================================
0x000    RX_GOOD     RO      Frames received with a good FCS
0x004    RX_BAD      RO      Frames with a bad FCS, rx_er, fewer than 64
                             bytes, a partial last byte, or more than 1,528
                             bytes
0x008    TX_FRAMES   RO      Frames sent, each counted when its last dibit
                             has left txd
=======  ==========  ======  ===========================================

A frame that ends before its first whole byte after the SFD is not counted.

2.8 Lane-bound queue, window 0x9000
-----------------------------------

=======  ================  ======  =========================================
Offset   Name              Access  Fields
=======  ================  ======  =========================================
0x000    LOST              RO      Frames refused or abandoned for want of a page,
                                   and frames whose lane packet a link loss cut
                                   after its first data frame had left
0x004    STANDBY_DROPPED   RO      Standby copies dropped to make room
=======  ================  ======  =========================================

3 Where requests meet
=====================

The cases below are those in which two requests reach one address or resource in
the same cycle or in overlapping windows. Each table gives the outcome, or states
that the order is free, and names the bench run (its ``+test`` argument) that
checks it. Where no run reaches a case, the table says so, and the outcome is the
one that the RTL gives. Where the RTL differs from this document, the table says
so, and the bench run that checks the case fails until the RTL is corrected.

3.1 AXI transactions
--------------------

The slave serves one transaction at a time, and every register access reaches the
units in the order in which the slave accepted it. A write is accepted only with
its address and data together. The cases are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Case
     - Outcome
     - Bench run
   * - A write (address and data) and a read offered in the same cycle, to the
       same register or to any other
     - The write is accepted first, because arready stays low while awvalid is
       high. The read is accepted after the write response has been taken, so a
       read of the same register returns the value that the write left (for
       IRQ_STATUS, the status after the clear).
     - ``registers``
   * - A read offered in the cycle in which a write address is offered alone,
       its data following later
     - Neither is accepted until the write data are valid. The write is then
       served first, as above.
     - ``registers``
   * - A request offered while a transaction is open
     - It is accepted after the open transaction's response has been taken
       (bvalid or rvalid low).
     - ``registers``

3.2 Register writes that meet hardware updates
----------------------------------------------

A register that both software and hardware change is listed below with the
outcome when the two meet.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Case
     - Outcome
     - Bench run
   * - IRQ_STATUS written while no event arrives
     - Each bit written with 1 is cleared, and every other bit keeps its value.
       An event after the write sets its bit again.
     - ``registers``
   * - IRQ_STATUS written in the core cycle in which a link change or a lost
       frame sets a bit
     - A bit written with 1 stays set, because its event arrives in the cycle
       of the clear, and a bit written with 0 keeps its value or takes the
       event, so no event is lost and irq follows the status.
     - ``registers``. The write steps across each event in 21 steps of 3.33 ns,
       for each bit written with 1 and with 0, and a bound checker judges the
       clear rule in every core cycle and counts the writes that meet their
       event (at least two per case).
   * - A counter written or read while it counts
     - The count is never changed by a write, and the write is answered with
       SLVERR. A read returns the count of one cycle within the access, so an
       event in that cycle may or may not be included. The order is free.
     - ``registers`` (writes while no frame passes). Its case ro_write writes
       every read-only word of every window with its value inverted and expects
       SLVERR and an unchanged word.
   * - A stream table entry written through TABLE_CMD while frames of its
       stream are decided
     - The table access waits for a cycle in which no tag and no FCS result is
       in flight, so it never falls between a read and its write-back. The passed
       count is updated by a good FCS result and the discarded count by a discard
       decision. An update before the access is overwritten, and an update after
       it counts on from the written value.
     - ``frer`` (writes from 2 us to 10 us after a frame starts, on both sides
       of its FCS result)
   * - A history entry written while a passed copy of its stream waits for its
       FCS result
     - The pending mark is held in registers, not in the entry. The FCS result
       is applied to the written entry, so a good FCS commits the sequence number
       into it, and a later copy of that frame is discarded.
     - ``frer``
   * - TABLE_CMD, TABLE_DATA_HI or TABLE_DATA_LO written while TABLE_STATUS
       bit 0 is set
     - SLVERR, and nothing changes.
     - Not reached by the bench. Outcome from the RTL (spey_frer).
   * - TSN_TIME_LO or LANE_TIME_LO written while the time counts
     - The time is loaded in that cycle without the step, and counting goes on
       from the loaded value in the next cycle.
     - ``registers`` (time read back within 2 us of the load)
   * - ADMIN_BASE after CONFIG_CHANGE
     - The search writes the change time into ADMIN_BASE step by step, and a read
       during the search returns an intermediate value. A software write of
       ADMIN_BASE during the search is taken in its cycle, and the search goes on
       from the written value, so software writes ADMIN_BASE only while STATUS
       bit 0 is clear.
     - ``gates`` (read-back 1 us after the request). The write during the search
       is not reached.
   * - CONFIG_CHANGE written while a change is pending
     - During the search the write is answered with SLVERR and changes nothing.
       After the search it is accepted and starts a new search from the present
       ADMIN_BASE, which already holds the change time found, so the change stays
       at that time.
     - ``gates`` (a request right behind another and one after the search).
       Whether the first meets the search depends on the access latency, so the
       run accepts either answer and checks that the change time holds.

3.3 Copies of one stream on both ports
--------------------------------------

Both RMII ports can pass copies of one frame at once. The elimination pipeline
serves port A in even and port B in odd core cycles (specification, section 5.1),
and the outcome depends only on the order of the two compare slots.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Case
     - Outcome
     - Bench run
   * - Both tags reach the core in the same cycle
     - The copy whose port owns that cycle's slot is compared first and passes.
       The other copy meets its pending mark and is held as a standby copy, which
       is dropped when the first copy's FCS proves good. Exactly one lane packet
       leaves, and both decisions leave at E8 of their own tags. The copies are
       equal, so the ports do not show which one passed.
     - ``frer``
   * - Tags a few cycles apart, in either order, the first copy still waiting
       for its FCS
     - The earlier copy passes. Its pending mark, held in registers, is compared
       at the later decision, so the later copy is held as standby and dropped
       when the first commits. Exactly one lane packet leaves.
     - ``frer`` (sweep of 0 to 200 ns between the ports, both orders)
   * - A copy that arrives after the first copy has committed
     - Discarded as a duplicate.
     - ``frer``
   * - The first copy's FCS is bad
     - Its mark is cleared, its lane packet ends with EEP or is freed unsent, and
       the standby copy is released in its place.
     - ``frer`` (a bad first copy on each port)

3.4 Gate list changes
---------------------

Software writes the administrative list while the operational list runs. The list
change swaps the two banks of the gate list macro in one core cycle.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Case
     - Outcome
     - Bench run
   * - Administrative entry written while no change is pending
     - The operational list does not change.
     - ``gates``
   * - Administrative entry, ADMIN_LENGTH or ADMIN_CYCLE written while a change
       is pending
     - The write becomes part of the pending change. The entries as they stand
       in the change cycle become operational, and ADMIN_LENGTH and ADMIN_CYCLE
       are copied in that cycle.
     - ``gates`` (an entry written while the change is pending)
   * - Administrative entry written in the change cycle itself
     - The entry is written into the bank that becomes operational in that cycle,
       so it is part of the new list. A write of ADMIN_LENGTH or ADMIN_CYCLE in
       that cycle is not.
     - Not reached by the bench. Outcome from the RTL (spey_egress_gate).
   * - Administrative list read after a change
     - The administrative list holds the former operational list.
     - ``gates``
   * - CONFIG_CHANGE with ADMIN_BASE in the past
     - The change takes place at the first cycle start of the programmed grid
       (base time plus a whole number of cycle times) at least 512 ns after the
       request, as section 2.6 gives, for any base time in the past.
     - ``gates`` (read-back and STATUS bit 0, 1 us after the request; case
       far_past_base with the TSN time at 2^45 and 2^50 ns and a base of 0)
   * - A frame waits for its gate while the search after CONFIG_CHANGE runs
     - No frame is started on the port until the search has ended, and a frame
       is then started only if it ends before the change time.
     - ``gates``, case gate_search. A 28 us class 6 frame waits for its gate,
       and CONFIG_CHANGE is answered less than 160 ns before the gate opens,
       with the change 10 us after the opening.
   * - Administrative entry read while a list is operational
     - The read returns the entry addressed. The list port is left idle in the
       cycle after the read, so an entry fetch or read-ahead step waits at most
       one core cycle more, and the entry's gate states take effect one cycle
       later.
     - ``gates``, case list_read (100 reads of administrative entries at random
       times while a one-entry list runs)
   * - GATE_CONTROL written while frames are sent
     - A frame that has started is not cut. The next selection uses the new
       setting.
     - ``gates`` (gates enabled during a 1,492-byte frame, which must arrive
       whole)
   * - An entry that starts shortly before a cycle start
     - The entry runs until the cycle start, and the next cycle begins with the
       first entry as section 2.6 gives.
     - ``gates`` (last entry 20 ns and 10 ns before the cycle start)

3.5 Configuration writes under traffic
--------------------------------------

Configuration registers can be written at any time, and no write stops the unit
that it configures. The outcome for a frame in progress is listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Case
     - Outcome
     - Bench run
   * - Registers of one VC (DA_HI, DA_LO, TAG) written while frames of another
       VC are sent
     - The other VC's frames do not change. The order is free.
     - ``registers``
   * - Registers of a VC, or SA_A or SA_B, written while a frame that uses them
       is sent
     - The framer reads the header registers one 4-byte group at a time as it
       sends the header, and computes the FCS over each group as it starts it. A
       write between two groups gives a header of old and new values with a good
       FCS, and a write within a group can give a bad FCS. Software changes these
       registers only while no frame of the VC is queued or sent. A frame queued
       after the write carries the new values.
     - ``registers`` (new values on the next frame). A write during a header is
       not reached.
   * - CAM entry written while frames of its stream arrive
     - Each word is written on its own. A frame compared between the two writes
       is matched against the half-written entry, so software clears the valid
       bit first, then writes CAM_LO, then CAM_HI with the valid bit.
     - ``frer`` (frames to the old and to the half-written address)
   * - Reference or ratio of a translator written while frames cross
     - A translation reads ref_in at its start, the ratio during its multiply
       steps and ref_out at its end, and a 64-bit reference changes one word per
       write. A translation that overlaps a write can combine old and new values,
       so software changes these only while no frame crosses in that direction.
       A frame that reaches the translator after the last write uses the new
       values.
     - ``timestamps`` (values written while idle). A write during a translation
       is not reached.
   * - TSN_STEP or LANE_STEP written
     - The new step is added from the next core cycle.
     - ``registers``
   * - CONTROL (recovery reset interval) written while frames are decided
     - Each decision uses the interval in force in its compute cycle.
     - ``frer`` (written while idle). A write during a decision is not reached.

3.6 Accesses and frames after a reset
-------------------------------------

The outcomes in the first cycles after a reset are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Case
     - Outcome
     - Bench run
   * - Access in the first cycle after a reset
     - AXI ready outputs stay low while ctrl or core is in reset, from the second
       ctrl_clk edge after core_rst_n falls. After a core reset ends the ready
       outputs rise at the fourth ctrl_clk edge, and after a ctrl reset ends at
       the fifth, so an access offered from the first edge is accepted at the
       fifth or the sixth, and answered. An
       access that the core had taken when ctrl_rst_n was asserted completes with
       its own address and data, and no register changes because of the reset.
     - ``reset_ctrl`` (case ctrl_write), ``reset_core``, ``registers``
   * - Frame or word in the first cycle after a reset
     - The lane accepts no data until link initialization completes. An RMII
       frame whose SFD's first dibit is sampled at the first rising edge of
       rmii_clk after the release, or later, is received, even when its
       preamble began during the reset. A
       frame whose SFD came before the release fails the preamble or FCS check
       and is dropped.
     - ``reset_lane``, ``reset_rmii``. A frame cut by the reset is checked only
       for not arriving damaged.

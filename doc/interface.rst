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

=====================  =====  =====  ======================================
Port                   Dir    Width  Function
=====================  =====  =====  ======================================
rmii_a_rxd, rmii_b_rxd in     2      Receive dibit
rmii_a_crs_dv,         in     1      Carrier sense and data valid
rmii_b_crs_dv
rmii_a_rx_er,          in     1      Receive error, marks the frame bad
rmii_b_rx_er
rmii_a_txd, rmii_b_txd out    2      Transmit dibit
rmii_a_tx_en,          out    1      Transmit enable
rmii_b_tx_en
=====================  =====  =====  ======================================

1.4 AXI4-Lite
-------------

The slave runs on ctrl_clk with a 16-bit byte address and 32-bit data. The budgets
are 6.7 ns each way from the mean clock arrival at the registers. Only full-word
accesses are supported: a write with any write strobe low is answered with SLVERR
and changes nothing. Address bits 1 and 0 are not decoded, so an access reaches
the word that contains its byte address.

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
response follows at the next rising edge of ctrl_clk, one or two core_clk cycles
later. A write has reached its register when it is answered. The figures hold once the
64 quiet cycles after a reset (section 3) have passed.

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
an unused window or offset is answered with SLVERR. Registers are 32 bits wide and
reset to 0 unless stated.

2.1 Global, window 0x0000
-------------------------

=======  ============  ======  ======================================================
Offset   Name          Access  Fields
=======  ============  ======  ======================================================
0x000    ID            RO      0x53504757
0x004    SCRATCH       RW
0x008    IRQ_STATUS    W1C     Bit 0 link state changed, bit 1 a frame was lost
0x00C    IRQ_ENABLE    RW      Same bits; irq is the OR of status and enable
=======  ============  ======  ======================================================

2.2 Lane, window 0x1000
-----------------------

=======  ============  ======  ======================================================
Offset   Name          Access  Fields
=======  ============  ======  ======================================================
0x000    STATUS        RO      Bit 0 link up
0x004    RX_FRAMES     RO      Data frames delivered
0x008    RX_ERRORS     RO      Data frames with a bad CRC or a sequence gap
0x00C    TX_REPLAYS    RO      Replays started by a NACK or a time-out
=======  ============  ======  ======================================================

2.3 Converter, window 0x2000
----------------------------

Each VC v (0 to 7) has three registers at 0x100 + 0x20 x v. The source address
belongs to the port, because the A and B networks see the gateway as two stations.

=============  ============  ======  =================================================
Offset         Name          Access  Fields
=============  ============  ======  =================================================
0x000          E2L_DISCARD   RO      Frames without 802.1Q tag, R-TAG or stream
0x004          E2L_LOST      RO      Frames lost for want of a lane-bound page, or
                                     arriving while the lane is down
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

A read of a HI register takes a snapshot of the matching LO register. A write of a
LO register loads the 64-bit value formed with the last HI written.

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
recovery history are reached through TABLE_CMD.

==============  ==============  ======  ===============================================
Offset          Name            Access  Fields
==============  ==============  ======  ===============================================
0x000           CONTROL         RW      Bits 15-0 recovery reset interval, us (0 never)
0x004           TABLE_CMD       WO      Bit 31 start, 30 write, 9-8 table (0 stream
                                        table, 1 history), 5-0 index
0x008           TABLE_DATA_HI   RW      Entry bits 63-32
0x00C           TABLE_DATA_LO   RW      Entry bits 31-0
0x010           TABLE_STATUS    RO      Bit 0 busy
0x020           PASSED          RO      Copies passed
0x024           DISCARDED       RO      Duplicates discarded
0x028           OUT_OF_WINDOW   RO      Copies outside the recovery window
0x02C           NO_STREAM       RO      Frames that match no enabled stream
CAM + 0x0       CAM_HI          RW      Bit 31 valid, 15-0 DA 47-32
CAM + 0x4       CAM_LO          RW      DA 31-0
==============  ==============  ======  ===============================================

A stream table entry holds enable (bit 63), VC (bits 62-60), the VID (bits
43-32), the passed count (bits 31-16) and the discarded count (bits 15-0). A frame
belongs to stream i when CAM entry i is valid and holds the frame's destination
address, and stream table entry i is enabled and holds the frame's VID. The CAM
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
0x018    CONFIG_CHANGE     WO      Write 1 to request the list change
0x01C    STATUS            RO      Bit 0 change pending
0x020    OPER_LENGTH       RO      Entries in the operational list
0x024    OPER_CYCLE_TIME   RO      Operational cycle time, ns
0x040    TX_FRAMES         RO      Frames sent
0x044    DROPPED_OVERSIZE  RO      Head frames longer than every window of their
                                   class
=======  ================  ======  ===============================================

A cycle starts at the base time plus a whole number of cycle times. The entries run
in order from the cycle start, each for its interval, and after the last entry its
gate states hold until the cycle ends.

2.7 RMII, windows 0x7000 (A) and 0x8000 (B)
-------------------------------------------

=======  ==========  ======  ===========================================
Offset   Name        Access  Fields
=======  ==========  ======  ===========================================
0x000    RX_GOOD     RO      Frames received with a good FCS
0x004    RX_BAD      RO      Frames with a bad FCS, rx_er or runt length
0x008    TX_FRAMES   RO      Frames sent
=======  ==========  ======  ===========================================

2.8 Lane-bound queue, window 0x9000
-----------------------------------

=======  ================  ======  =========================================
Offset   Name              Access  Fields
=======  ================  ======  =========================================
0x000    LOST              RO      Frames refused or abandoned for want of a page
0x004    STANDBY_DROPPED   RO      Standby copies dropped to make room
=======  ================  ======  =========================================

3 Where requests meet
=====================

The cases below are the ones in which two requests reach one address or resource
in the same cycle or in an overlapping window. Each gives the outcome.

================================  ==================================================
Case                              Outcome
================================  ==================================================
Both copies of one frame arrive   Port A's tag takes the even compare slot and port
in the same cycle                 B's the odd one, so A is decided first: A passes
                                  and B becomes standby. Both decisions leave at E8
                                  of their own tags.
AXI access to a stream's history  The access waits for a cycle in which neither port
while its tag is in flight        has a read or write-back pending. A write takes
                                  effect after the tag's write-back, so the tag's
                                  update is overwritten.
Gate list write while a list      Writes reach only the administrative list. The
runs                              operational list changes only at the cycle start
                                  at or after the programmed base time after
                                  CONFIG_CHANGE.
Register write during a frame     The framer reads the VC and source address
                                  registers as it sends the header. A write to them
                                  while a frame of that VC is sent can give the frame
                                  a header of old and new values with an FCS that
                                  does not match, which every receiver discards.
                                  Software changes these registers only while the VC
                                  is idle.
Two AXI transactions at once      The slave accepts one transaction at a time; a
                                  write and a read offered together are served write
                                  first.
Access in the first cycle after   AXI ready outputs stay low while ctrl or core is in
a reset                           reset. After a ctrl or core reset ends, the first
                                  access is accepted and answered; the core side
                                  starts it after 64 quiet cycles.
Frame or word in the first cycle  The lane accepts no data until link
after a reset                     initialization completes. An RMII frame whose
                                  preamble starts in the first cycle after
                                  rmii_rst_n is released is received normally. A
                                  frame that was in progress when the reset ended
                                  fails the preamble or FCS check and is dropped.
================================  ==================================================

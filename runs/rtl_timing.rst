.. ============================================================================
.. rtl_timing.rst  RTL changes after the first full sign-off
.. ============================================================================

====================================
Change note: RTL timing rework
====================================

1 Reason
========

The RTL was frozen for the first full sign-off (runs/signoff_first.rst), which misses
setup by 3.58 ns in func and 2.74 ns in capture at the slow corner. Its worst
paths start in the register block and cross the die in one core cycle into
logic that each unit decoded from the shared register bus. The sign-off timing
report of that run gives, among others::

    Startpoint: u_regs.request_addr[7]$_DFFE_PN0P_
    Endpoint: _228901_ (rising clock gating-check end-point clocked by core_clk)
         5  332.1681    1.6063    1.3026    7.8694 v _130343_/Y (sg13g2_nand2_2)
         1  261.2373    4.9974    4.1768   13.1251 ^ _224574_/Y (sg13g2_nor3_1)
                                           -3.5813   slack (VIOLATED)

The same report has u_tsx.tsn_time from u_regs.request_addr at -2.12 ns,
u_frer.u_cam.entry_da from u_regs.request_wdata at -0.73 ns, u_frer.table_capture
from u_regs.reg_write at -1.45 ns and u_regs.answer_rdata from
u_egress_b.u_gate.reply_offset at -2.74 ns. The frozen RTL is changed for these
paths and for the path families of the earlier trial rework.

2 Changes
=========

The table lists the changes on this branch in the order in which they were made.

=====================================  ============================================  =======
Change                                 Unit and paths                                Flops
=====================================  ============================================  =======
Translator range test                  u_tsx.u_translator.saturate                   +6
Recovery threshold from the interval   u_frer.threshold                              +1
Framer checksum as XOR rows            u_conv.u_framer_a/b.crc                       0
Header lookup selects a cycle ahead    u_conv header selects into the framers        +17
Gate cycle countdown split             u_egress_a/b.u_gate.cycle_left                +10
Change search adder shared             u_egress_a/b.u_gate.admin_base                0
Unit select and write strobe           time, elimination, egress gates, converter    +10
=====================================  ============================================  =======

The first six are the trial rework, applied as it was written against an earlier
main. Their flop counts are those that each change states for itself. Together they
add 34 flops in the RTL, and the synthesized netlist holds 33 more than main's.

The register bus now works as follows. The register block still drives reg_sel,
reg_write, reg_addr and reg_wdata to every unit. The five units that hold
configuration registers (time, elimination, both egress gates and the converter)
each register reg_sel and reg_sel & reg_write in two flops of their own
(spey_reg_select), and decode the address and write their registers from those
flops one cycle later. The lane, RMII and
lane-bound queue units already took the select into their reg_ready flop. reg_addr
and reg_wdata come from the ctrl-side request flops, which are loaded with the
request toggle and are first used by the core side two core cycles later. An
assertion in spey_regs states that no access is pending, active or starting while a
new toggle is unseen, and the constraints time the request flops into core_clk over
two cycles. The egress gates' reply offset and list flag join the held read offsets
of the two-cycle read paths into u_regs.answer_rdata.

Accesses to windows 2 to 6 are answered one core cycle later than before. The
interface document gives the latencies, measured by a probe on the bench's register
transfers (section 3).

3 Checks
========

The table gives the checks run on this branch and their results.

====================================  ===============================================
Check                                 Result
====================================  ===============================================
make lint                             no warning in rtl/
make bench                            12 of 12 runs pass
Unit testbenches                      tsx, egress, frer, rmii (Verilator, --assert),
                                      conv (run.sh), txq (make test): all pass
Assertion, bad input                  a variant of spey_regs that starts the access in
                                      the cycle that sees the toggle stops
                                      +test=registers at the new assertion
Bench with assertions on              all 12 runs pass with Verilator --assert
signoff --only design,bench           PASS, design 14 of 14 items, bench 20 of 20
make xprop                            XPROP PASS
signoff --only equiv,rtl              ERROR, no final netlist of this RTL (section 4)
Synthesis domain report               see the table below
Constraints on the scan netlist       no STA warning in func, shift and capture; a
                                      request path into u_tsx.tsn_time is captured at
                                      16.67 ns in func
====================================  ===============================================

The tsx, egress, frer and rmii testbenches have no run script of their own. They
were built with every file of rtl/ and the kit's SRAM models.

The latencies of the interface document come from a probe that counted core cycles
from the edge at which u_regs.request_toggle_seen changes to the edge at which
u_regs.answer_toggle_core changes, over the register transfers of the 12 bench runs.
It gave 4 cycles for windows 0, 1, 7, 8 and 9 and for refused accesses, 5 for
windows 2 to 6 and gate list writes, and 6 for gate list reads. The first access of
each run took 7 cycles because it waited for the end of the quiet period after reset.
The probe does not follow a reset, so the accesses cut by the resets of the
registers, reset_core and reset_ctrl runs gave figures from 1 to 4,807 that were
not used.

The following table gives the synthesis domain reports (``make synth``) on main, after
the trial rework and after the unit selects.

==============================  ==========  ==========  ==========  ===========
Netlist                         Core flops  Lane flops  Slow flops  Chains min
==============================  ==========  ==========  ==========  ===========
main (first full sign-off)      7,745       1,166       382         16 of 16
trial rework                    7,778       1,166       382         16 of 16
trial rework and unit selects   7,788       1,166       382         16 of 16
==============================  ==========  ==========  ==========  ===========

The figures of main are those of the sign-off run's database
(flow2/reports/synth_domains.rpt). With 7,788 core flops the stitching at global
placement gives 16 chains, none spanning domains: 12 core chains of 600 and one of
588, two lane chains of 583 and one slow chain of 382 (reports/scan_chains.rpt of
the placement below). Only 12 core flops remain before a 14th core chain would be
needed, and 17 chains exceed the 16 that the specification allows.

``make timing`` ran on this RTL through detailed placement with repair, on the
fixed outline (2,169.60 x 1,666.98 um core, 51.7% utilization), at the slow corner
with ideal clocks and placement parasitics. Repair ended at::

    final |       1 |     113 |      211 |      0 |   105 |    +0.1% |   -0.408 |      -32.4 |      -11.2 |     56 | u_conv.u_framer_a.stamp\[62\]$_DFFE_PP_/D

The table gives the flow's timing report of that placement.

=========  ==========  =========  =========
Mode       WNS (ns)    TNS (ns)   Hold (ns)
=========  ==========  =========  =========
func       -0.68       -13.58     -0.53
capture    -0.68       -13.58     -0.53
=========  ==========  =========  =========

The worst endpoints are the framers' stamp registers (u_conv.u_framer_b.stamp[32]
at -0.68 ns), fed by the translator result, which the translator rework changes.
Placement F gave -0.418 ns, so this placement is 0.26 ns worse at its worst
endpoint. That path holds 33 single-fanout buf_1 cells in series (rebuffer32361 to
rebuffer32389), which add 3.4 ns after timing repair::

     1    0.006    0.050    0.111    5.020 ^ rebuffer32371/X (sg13g2_buf_1)
     1    0.006    0.050    0.117    5.137 ^ rebuffer32370/X (sg13g2_buf_1)
     1    0.003    0.038    0.107    5.244 ^ rebuffer32369/X (sg13g2_buf_1)

The loss is thus the repair's buffer chains, not the depth of the logic. No
register bus path is among the violators. A separate report on the same placed database gives the worst slack of
the register bus paths, in func:

======================================================  ==========
Paths                                                   Slack (ns)
======================================================  ==========
from the request flops into core_clk (two cycles)       +7.87
from u_regs.reg_sel and u_regs.reg_write                +5.73
unit select flops into their registers                  +2.01
into u_regs.answer_rdata (u_tsx.tsn_time, live read)    +1.61
======================================================  ==========

These placed figures say nothing of the routed wires and clock trees, where the
sign-off run found the misses.

4 Not done and not checked
==========================

Read data is not registered in each unit, and the register block has no stage
ahead of answer_rdata beyond the one it had. A 32-bit register in each of the nine
units needs 288 core flops against the 12 left, so the read side keeps the
two-cycle paths from held offsets and configuration. Reads of live values (the time
base's high word, the counters, the elimination table data) remain one-cycle paths
into u_regs.answer_rdata, among them u_tsx.tsn_time into answer_rdata (-2.74 ns in
the sign-off run).

The time base (tsn_time) and the gate list arithmetic (admin_base from tsn_time) are
unchanged. The time base already adds its high part beside the low sum and selects
it by the carry. Breaking either path with registers needs a local copy of
tsn_time in each egress gate (64 flops each) or a registered step complement (32
flops), more than the spare. In the sign-off run the time base's worst path is
mostly load, not depth: u_tsx.tsn_time[31] (a sg13g2_sdfrbpq_1) drives 288 fF of
wire to the units and its own increment, and the first gates behind it drive 233,
256 and 168 fF. These four stages take 6.1 ns of the path, ahead of ten gates of
carry logic::

     5  287.7084    1.8071    1.5531    4.8560 ^ u_tsx.tsn_time[31]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     5  255.7307    1.3122    1.2815    7.5027 v place27725/X (sg13g2_buf_1)
     1  168.0395    2.1412    1.9055   10.7707 ^ _154585_/Y (sg13g2_nor2b_1)

The changed register access timing has not been reviewed the way the plan was, and
the design review document lists it as open.

No clock tree, routing or sign-off timing was run on this RTL, so its placed
figures are the only slack of this branch. The placed figures quoted in the trial
commits were measured on an earlier main. Equivalence (the sign-off command's equiv and rtl checks) compares
the final routed netlist, which this RTL does not have yet.

5 Paths of closing run 0
========================

Closing run 0 (runs/signoff_run_0.rst) missed setup on three
families that the rework above had left alone. The sign-off timing report
gives, grouped by start and end register at the slow corner in func:

=================================================================  =========  =========
Start and end                                                      Endpoints  Worst (ns)
=================================================================  =========  =========
u_conv.u_token_alloc.outstanding and open to outstanding            16         -1.964
u_tsx.u_translator.time_select to product_high and the stamps       65         -1.058
u_frer.compute_bypass to wb_history, wb_counts and the history       131        -1.005
=================================================================  =========  =========

Each was changed without a register, because the core scan domain has 12
flops to spare.

- Token allocator. The space check multiplied the need (tokens plus idle VCs)
  by the frame size and compared it with the free count, after the count.
  The free count is now divided by the frame size beside the count, and the
  need is compared with the quotient (free >= 5n is the same as
  floor(free / 5) >= n). The round-robin choice takes the lowest candidate at
  or after the pointer by a masked lowest-bit search instead of a rotated
  priority chain, and the count update uses the one-hot grant.
- Translator. The range check used the shared 32-bit adder in its two
  steps, so the time select reached the product and result registers
  through it, although they load the adder's sum only in later steps. The
  range check now has an adder of its own (u_range), and the shared adder
  sees only the reference and the product.
- Elimination. The bypass flag selected the entry (write-back or read) ahead
  of the vector recovery, and its fanout of about 150 led the window
  arithmetic. The recovery now runs on both entries (u_recovery_wb and
  u_recovery) and the flag selects its results.

The table gives scratch syntheses of each unit alone (the flow's ABC script
at the core period, slow corner, no wires, ideal clocks) before and after.

==========================  ==================  ==================  ===============
Unit                        Worst slack before  Worst slack after   Area (um2)
==========================  ==================  ==================  ===============
spey_token_alloc            +0.32 ns, 37 cells  +2.76 ns, 26 cells  9,671 to 8,164
spey_tsx_translator         +0.96 ns            +1.58 ns            30,660 to 31,991
spey_frer                   -1.62 ns            -1.18 ns            316,375 to 321,907
==========================  ==================  ==================  ===============

The allocator was proved equal to the previous RTL with Yosys (equiv_make,
equiv_simple and equiv_induct on the same registers), and the proof was seen
to fail once on a changed owner check. The translator's result output
differs from before outside its result cycle, so it was not compared
formally, and the elimination change moves a multiplexer behind a
combinational function, which was reasoned and not proved. The unit
testbenches of the converter, the translator and the elimination unit pass,
and the bench passes 12 of 12 runs on the RTL. The core scan domain keeps
7,788 flops.

In closing run B (runs/signoff_run_b.rst) setup meets in every mode and
corner: +0.837 ns at the slow corner in func and capture, against -1.96 ns in
closing run 0.

The elimination unit's remaining path runs from the read entry through the
recovery's age and window arithmetic into the decision and the counts
(-0.89 ns at placement in trial run A of runs/signoff_run_b.rst). Moving the age test
into the read stage needs a flop and must follow the write-back bypass
exactly, and was not done.

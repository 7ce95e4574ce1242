.. ============================================================================
.. signoff_run_0.rst  Closing sign-off of spey_gw, run 0
.. ============================================================================

=====================================
Run record: closing sign-off, run 0
=====================================

1 Run
=====

Closing run 0 was the first closing run after the first full sign-off
(runs/signoff_first.rst), ahead of trial run A and closing runs B to G
(runs/runs.rst), and it did not sign off.

``make signoff`` ran in a fresh clone of commit 6999b17 with an empty build
folder, at the thread counts that the configuration pins. It stopped in global
routing: remove_buffers, called to remove rebuffer chains after the repair on
global routes, crashed in the global router's net removal (signal 11 in
grt::GlobalRouter::removeNet). Commit 06fd1dd removes the chains after placement
only, runs one round of repair on global routes instead of two, and gives the
detailed router 14 threads instead of 7, so that the run fitted the time left.
The run then went on in the same build folder from global routing, with the
pull of 06fd1dd. The stages before it (synthesis to the clock tree and hold
repair) read no file that 06fd1dd changed except the routing settings, of
which the balance stage reads only the layer adjustments, which did not change;
its outputs were kept. A clean run of 06fd1dd would therefore give the same
databases. The sign-off command then ran in the modes func, shift and capture
at the slow, typical and fast corners, followed by the project's own checks.

The verdict was SIGNOFF FAIL: 24 checks passed; slack, clocks, electrical and
mutants failed and stood in signoff/pending (whose rows for slack, clocks and
electrical still gave the first pass's figures), and crossings failed. Five
had nothing to judge. The sign-off command took about 70 minutes, most of it in
the DRC deck with the kit's extra rules (4,018 s).

The crossings miss was one entry of the configuration: it named the RMII
transmit FIFO's binary write count as the source of a synchronizer, for a
netlist in which synthesis had kept the shared top bit under that name. This
netlist keeps the Gray name, which the entry before it covers, so the entry
matched no crossing. With the entry removed (commit 6c1d595), ``signoff run
--only crossings`` on the same views passed 17 of 17 items.

2 Layout
========

The table gives the layout figures of the run, from the flow's reports and
the sign-off command.

==================================  ==========================================
Figure                              Value
==================================  ==========================================
Core, die                           2,169.60 x 1,666.98 um, 2,189.76 x 1,691.76 um
Cell area at the floorplan          1,072,668 um2, 51.8% of the core with the macros
Scan chains                         16: 12 core of 600 and one of 588, two lane of 583, one slow of 382
Global routing                      8,012,073 um, no overflow
Detailed routing                    40,425, 9,435, 8,421, 109, 0 violations; two antenna rounds (560 to 0, 48 to 0)
Final                               0 router violations, 0 antenna nets, 0 unrouted nets
Placed cells                        88,075 without fill: 8 macros, 205 antenna diodes
Instances with fill                 225,460
Wire length (sign-off)              6,449,400 um
==================================  ==========================================

3 Results
=========

The table gives every check of the sign-off command, with the first full
sign-off (runs/signoff_first.rst) beside it.

=============  ==============  ==============
Check          First pass      Run 0
=============  ==============  ==============
lock           PASS 2/2        PASS 2/2
design         PASS 14/14      PASS 14/14
bench          PASS 20/20      PASS 20/20
coverage       PASS 3/3        PASS 3/3
mutants        OPEN 1/2        OPEN 1/2
gatesim        PASS 24/24      PASS 24/24
size           PASS 2/2        PASS 2/2
equiv          PASS 6/6        PASS 6/6
rtl            PASS 6/6        PASS 6/6
structure      PASS 7/7        PASS 7/7
crossings      PASS 18/18      FAIL 17/18
frozen         N/A             N/A
placement      PASS 3/3        PASS 3/3
macros         PASS 19/19      PASS 19/19
grid           PASS 7/7        PASS 7/7
routing        PASS 6/6        PASS 6/6
antenna        PASS 1/1        PASS 1/1
power          PASS 7/7        PASS 7/7
ir             PASS 2/2        PASS 2/2
drc            PASS 3/3        PASS 3/3
lvs            PASS 13/13      PASS 13/13
corners        PASS 15/15      PASS 15/15
parasitics     PASS 3/3        PASS 3/3
slack          FAIL 46/57      OPEN 45/57
clocks         FAIL 20/24      OPEN 18/24
electrical     FAIL 12/28      OPEN 19/28
sdc            FAIL 32/34      PASS 34/34
constrained    PASS 26/26      PASS 26/26
exceptions     PASS 3/3        PASS 3/3
rebuilt        N/A             N/A
levels         N/A             N/A
goals          PASS 2/2        PASS 3/3
faults         N/A             N/A
record         N/A             N/A
=============  ==============  ==============

The table gives the figures of the failing classes against the first full
sign-off.

===============================  ===============================  ===============================
Figure                           First full sign-off              Run 0
===============================  ===============================  ===============================
Setup, slow, func                -3.58 ns, 547 endpoints          -1.96 ns, 248 endpoints, TNS -176.4 ns
Setup, slow, capture             -2.74 ns, 446 endpoints          -1.96 ns, 248 endpoints
Setup at an output, func         met                              -0.92 ns, s_axi_awvalid to s_axi_wready
Hold, fast, func                 -0.05 ns                         -0.125 ns, 34 endpoints
Hold, slow, func                 met                              -0.241 ns, 22 endpoints
Hold, fast, shift and capture    -0.22 ns, 74 endpoints           -0.101 ns, 26 endpoints
Slew, slow corner                5.00 ns on 264 pins              2.34 ns worst, none over 2.507 ns
Load, slow corner                545 fF on 123 pins               281 fF worst, none over 300 fF
Fanout                           met                              55 on one cloned rmii_clk mux
Ports without a buffer           91                               0
Clock pin slew, typical          265 ps on 20 pins                730 ps on 49 pins
scan_clk port register skew      1.215 ns in shift                1.753 ns in shift, 2.594 ns in capture
Core insertion, extracted          3.435 ns, skew 0.589 ns          3.380 ns, skew 0.566 ns
Lane insertion, extracted          1.918 / 1.584 ns                 1.618 / 1.423 ns
ctrl_clk mean against core mean    balanced by 17 buffers           1.07 ns later, 5 delay cells
===============================  ===============================  ===============================

4 What misses and why
=====================

Setup. The worst endpoints at the slow corner, by register, are these:
the token allocator of the converter (16 endpoints, -1.96 ns), the
translator's product and the stamp registers it feeds in the converter
(13 each, -0.93 to -1.06 ns), the elimination write-back history and counts
(74, -0.91 to -1.01 ns) with the history SRAM's data pins (57, -0.74 ns), and
a few more below -0.6 ns. The token allocator's path is logic depth: about 45
cells from an open flag through the idle and token counts, the threshold
multiply and compare, the round-robin choice and the count update, all in one
cycle (runs/synthesis.rst gives 37 levels for the allocator alone). The
translator and write-back paths cross the die between their units. None of
these was touched by the RTL changes after the first full sign-off, and the core scan
domain has 12 flops to spare, so a registered stage in each needs a new chain
plan. The output path s_axi_awvalid to s_axi_wready is combinational through
the register block (its ready terms), and misses its 6.7 ns budget by 0.92 ns
after the block's port buffers.

Hold. The register block's ctrl-domain paths (irq_core into irq, answer_error
into s_axi_rresp) miss by up to 0.24 ns at the slow corner and 0.13 ns at the
fast corner in func, and the lane-bound SRAM's data pins by 0.10 to 0.17 ns in
shift and capture. Hold was repaired on placement parasitics after the clock
tree, with a 0.10 ns margin. The ctrl clock now reaches its registers through
five delay cells (flow/config.tcl), which the routed clock tree no longer
balances as the placement estimate did. The timing ECO on extracted
parasitics, which repairs these in every mode together, is not in this run
(runs/eco.rst).

Electrical. Slew and load now pass at every corner, and every switching port
has its buffer. The one fanout miss is a copy of the RMII clock mux that the
gate cloning of flow/cts.tcl made and left out of the tree builder's nets, so
55 registers of the RMII B domain hang on one mux2 without a tree. The same
net gives the clock pin slew miss (730 ps) and the scan_clk port register skew
miss in shift.

Clocks. On the extracted routed database (``make clock_report_final``),
the core clock reaches its sinks between 2.814 and 3.380 ns (mean 3.096 ns), so
the skew of 0.566 ns meets 0.6 ns and the insertion misses 3.0 ns by 0.38 ns;
the lane clocks meet both targets. The gate copies of flow/cts.tcl took the
latest sink from 3.435 to 3.380 ns only: on the fitted clock wire RC
(runs/parasitics.rst) the tree builder and the balance passes estimated the
core sinks at 3.2 to 4.3 ns on global routes, and added balance chains on the
latest branch itself (balance.rpt). The ctrl clock was balanced to the core
mean on placement parasitics with five delay cells, and arrives 1.07 ns after
the core mean once routed, which sets the ctrl-side hold misses and the
capture-mode port skew. Of the other own checks, the scan shift of all 16 chains of the final
netlist, both clock controller simulations and the four-state simulation
passed. The floorplan and scan check failed on one item: 62.3% of the core is
placed against its window of 50 to 62%, after the gate copies (about 68,500
um2) and the repairs; every macro, pin, channel and chain item passed.

Mutants. The command draws its mutants from the RTL, so the reworked RTL got
a new draw: 24 of 30 caught with one more proved equivalent (80%, bar 85%),
and 17 of 20 in control logic (bar 14). The survivors are the registers that
are never reset but written before use (slot_fct_q, vc_head, rx_er_pin, and
u_conv.header_index_select, new with the framer rework), the RMII A transmit
gap state, and a stuck bit of RMII B's register index that changes only the
data returned with SLVERR from an unused offset, which the interface does not
define. runs/mutants.rst gives the tests added for the earlier draw.

5 Not checked
=============

The timing ECO stage (make eco) did not run, because its incremental detailed
route opened the two core trunk nets on the earlier routed run. Density is not
checked at block level. The run was resumed at global routing once, as section
1 says.

.. ============================================================================
.. clock_tree.rst  Clock tree structure and branch balance
.. ============================================================================

=========================================
Run record: clock tree and branch balance
=========================================

1 Question
==========

The first clock tree (runs/cts_trial_c.rst) missed both core targets, 3.0 ns of
insertion delay and 0.6 ns of skew. Its registers behind clock gates arrived up
to 0.5 ns after the ungated registers and the macros. The runs below, all on
placement F's database with the RTL of commit c7bf590, looked for the structure
that closes the skew.

2 Runs
======

Each row is a clock tree built by flow/cts.tcl from the same placement, with
insertion delay and skew from the core port to every register and macro clock
pin at the slow corner. Rows A to C were read by scripts/clock_report.tcl with
parasitics from global routes; rows D and E are flow/cts.tcl's own figures from
placement parasitics, and row F is flow/balance.tcl's report from global routes.

==  ===========================================================  ==========  ==========  =========
Id  Tree                                                         Min (ns)    Max (ns)    Skew (ns)
==  ===========================================================  ==========  ==========  =========
A   one tree per clock net, trunk of five buffers, 400 um        2.305       3.297       0.993
B   tree builder from the clocks with its latency balancer       3.479       5.578       2.099
C   as A, trunk of two buffers, 700 um, balance on placement     2.584       3.362       0.779
D   as C, read on placement parasitics                           2.719       3.165       0.446
E   as D with 1,000 um between buffers                           2.921       3.362       0.441
F   C followed by balance on global-route parasitics             2.986       3.403       0.417
==  ===========================================================  ==========  ==========  =========

Run B let the tree builder trace from each constraint clock through the clock
gates, so that its latency balancer could delay the ungated branches. It
balanced every branch to the deepest gated one and inserted 548 delay buffers,
which raised the whole tree by 1.3 ns and left 2.1 ns of skew.

3 Findings and changes
======================

- The trunk from u_occ_core to the centre of the core sinks had five buffers.
  At the slow corner each added about 0.19 ns, and the wire between them
  little, so the trunk now has two, one at each end (trunk_spacing 2000 um).
  The tree builder's wire repair adds a third on the way.
- The tree builder builds each gated net's tree on its own. A balance step now
  walks each domain's tree from its root and delays every subtree whose sinks
  all arrive early by a chain of sg13g2_buf_2 ahead of its driver, or a single
  early sink by a chain ahead of its pin, until all sinks lie within 0.45 ns
  (core) or 0.40 ns (lane) below the latest. A chain never pushes a subtree past
  the latest arrival.
- Placement parasitics put the long gated branches about 0.2 ns early, so the
  balance that flow/cts.tcl runs on them left 0.78 ns of skew on global routes
  (row C). flow/balance.tcl repeats the passes on global routes (row F). It
  added 31 buffers to the 82 of the first balance.
- 700 um between the tree builder's buffers gave the lowest maximum (rows D, E).

4 Result and what is open
=========================

Skew is within target in every domain after row F: core 0.417 ns, lane_tx_clk
0.361 ns, lane_rx_clk 0.254 ns. Lane insertion delay (2.246 ns) is within
2.7 ns. Core insertion delay is 3.403 ns against 3.0 ns and stays a miss: the
latest sinks are gated registers in the east half, reached through the port
controller (0.48 ns), the trunk (0.68 ns), the tree levels down to the clock
gate, the gate and the levels behind it (read on run C's tree). The figures above come from global routes; the
routed figures are in the sign-off record.

5 Latest core sink on the routed database
=========================================

The first full pass missed the core insertion target on its routed database
(3.435 ns against 3.0 ns, skew 0.589 ns). Its latest core sink is
u_conv.u_eth_to_lane_b.translated, a gated register at (582, 1015) um. The
table gives each cell on its clock path with the late arrival at its output,
read by latest_sink_path (flow/clock_procs.tcl) at the slow corner on the
extraction that clock_report_final wrote for that database.

==================  ===========================================  ==========  ===========
Part                Cells on the path                            Delay (ns)  Arrival (ns)
==================  ===========================================  ==========  ===========
Controller          capture mux, shift mux (sg13g2_mux2_2)       0.472       0.472
Trunk               clock_trunk_0, repair buffer, clock_trunk_1  0.593       1.065
Levels to the gate  four tree levels (sg13g2_buf_16)             0.997       2.062
Balance on the way  two chains of one sg13g2_buf_2               0.498       2.560
Gate                _228934_ (sg13g2_slgcp_1)                    0.401       2.961
Levels behind       two tree levels (sg13g2_buf_16) and wire     0.474       3.435
==================  ===========================================  ==========  ===========

Three things stand out. The gate stands 700 um west of the leaf buffer that
drives it, so its delay includes that wire. The gate then needs two buffer
levels behind it, since its registers exceed the kit's fanout limit of 8,
which binds clock nets too. And the balance passes
put two delay chains on what became the latest path once the routed wires
replaced the global-route estimate.

The two muxes of the controller are the kit's strongest two-input mux
(sg13g2_mux2_2) and sit 28 um and 69 um from the pin, so that part was not
changed. Metal5 has the same sheet resistance as Metal2 to Metal4 in this kit
(0.103 ohm per square), so a Metal5 trunk brings no more than the trunk's
double-width rule already does, and was not tried.

6 Structures tried
==================

Each run starts from the placed database of the first full pass (a copy of
5_2_placed.odb) and runs flow/cts.tcl, then flow/balance.tcl and the two hold
stages. The first structure clones every functional clock gate, so that each
copy drives one group of registers placed within 80 um (half perimeter) with
no buffer behind it, and places the copy at the centre of its group. The tree
builder then sees the copies as sinks at the leaf level. The second adds four
quadrant taps below the trunk, each at the centre of its quadrant's sinks with
the tree builder below each.

The table gives the core_clk sinks' insertion delay from the port at the slow
corner. "Tree" is flow/cts.tcl's figure after its balance passes on placement
parasitics, "balance" is flow/balance.tcl's on global-route parasitics.

====  ===============================================  ========  ========  ========  =========
Run   Structure                                        Stage     Min (ns)  Max (ns)  Skew (ns)
====  ===============================================  ========  ========  ========  =========
base  flow of main: gated nets with their own trees    tree      2.637     3.083     0.446
base                                                   balance   2.834     3.284     0.449
s1    gate copies of 8 at most, one tap                tree      2.407     2.853     0.446
s2    as s1, four quadrant buffers fed from the tap    tree      2.442     2.908     0.466
s3    as s1, quadrant branches, a buffer each 500 um   tree      2.434     2.882     0.448
s4    gate copies of 5 at most, one tap                tree      2.360     2.798     0.438
s4                                                     balance   2.401     2.830     0.428
s5    as s4, orphaned gate copy reconnected            tree      2.360     2.798     0.438
s5                                                     balance   2.401     2.830     0.428
s6    s5, balance takes back overshooting chains       balance   2.161     2.706     0.545
====  ===============================================  ========  ========  ========  =========

The gate copies cut the latest arrival by 0.23 ns at the tree stage (s1). The
quadrant taps did not beat the tree builder's own H-tree from one tap (s2,
s3), so they were dropped. Through a quadrant tap the latest sinks lie as far
from the pin as through the tree builder's upper levels. Groups of 8 left 823
register clock pins over 150 ps of slew at the typical corner on placement
parasitics (slgcp_1 with 7 or 8 loads reached 191 ps), so the groups were cut
to 5 (s4). In s4 the tree builder left the clock pin of one gate copy
unconnected (_228793__clone_4, two registers without a clock). flow/cts.tcl
now joins such a copy to the clock net of the nearest copy and reports the
count (s5: one copy).

The balance on global routes raised the latest arrival in s4 and s5 from 2.720
ns to 2.873 ns in its first pass, because a chain of sg13g2_buf_2 ahead of a
large tree buffer slows its edge, and one such buffer on a latest path took
0.27 to 0.32 ns against the 0.13 ns step that the balance allows for. Run s6
took out again every chain of a pass that lay on the path of a sink later than
the latest before the pass, and stopped there. That brought the latest to
2.706 ns but left 0.545 ns of skew, against 0.428 ns in s5. That leaves 0.055
ns to the skew target, where routing moved the first full pass's skew by up to
0.14 ns from its global-route readings, so s6's change was not kept.

The latest path of s1 at the tree stage shows what is left: controller
0.489 ns, trunk 0.674 ns, five tree levels 1.042 ns and one balance chain
0.322 ns, then the gate 0.325 ns right by its registers.

7 Chosen structure
==================

The committed flow builds s5: the two-buffer trunk, gate copies of 5
registers at most within 80 um, and the tree builder from one tap with the
gated nets left out of its net list. The copies add 2,222 slgcp_1 cells, and
the enable and scan enable nets that now exceed the fanout limit get 826
sg13g2_buf_2 behind their drivers. flow/cts.tcl took 1,117 s with 2 threads
while other runs shared the same four cores (the flow of main took 1,758 s
there).

The table compares the clock report on global-route parasitics
(scripts/clock_report.tcl on 6_cts.odb) for the flow of main and for s5, in ns.

===========  =========  =========  ==========  =========  =========  ==========
Clock        Main min   Main max   Main skew   s5 min     s5 max     s5 skew
===========  =========  =========  ==========  =========  =========  ==========
core_clk     2.881      3.562      0.681       2.375      2.831      0.456
lane_tx_clk  1.819      2.175      0.356       1.740      2.063      0.323
lane_rx_clk  1.436      1.711      0.275       1.219      1.563      0.344
ctrl_clk     2.650      3.130      0.480       2.557      2.863      0.307
rmii_clk     1.329      1.818      0.490       1.176      1.512      0.336
===========  =========  =========  ==========  =========  =========  ==========

The report's own lines for s5::

  core     core_clk        7752      2.375      2.595      2.831      0.456     pass
  lane     lane_tx_clk      699      1.740      1.952      2.063      0.323     pass
  lane     lane_rx_clk      470      1.219      1.460      1.563      0.344     pass

Core insertion falls by 0.73 ns on this reading and by 0.45 ns on the
balance stage's, and core skew stays within 0.6 ns on both. Lane insertion and
skew stay within 2.7 ns and 0.5 ns. On the flow of main the extraction of the
routed database (3.435 ns, 0.589 ns) lay between the balance stage's reading
(3.284 ns, 0.449 ns) and this report's (3.562 ns, 0.681 ns). s5 reads
2.830 ns and 0.428 ns on the first and 2.831 ns and 0.456 ns on the second, so
both core targets are expected to hold after routing, which was not run.

8 Lane clock slew and the shift-mode port window
================================================

Sign-off read 265 ps of clock slew at the typical corner on the 20 u_tsx
registers behind one gate (u_tsx.lane_step[22] the worst). With the copies,
no slgcp_1 drives more than 5 registers. On s5's 6_cts.odb with placement
parasitics no register clock pin behind a gate copy exceeds 150 ps at the
typical corner. One pin, u_rmii_b.u_tx_fifo.rd_gray[2], reads 530 ps there,
as it read 536 ps on the tree of the flow of main, whose routed database
sign-off found within the limit.

In shift mode scan_clk enters at the south edge and reaches the lane
controller about 0.8 mm of wire before the core controller, so the lane
transmit registers (u_lane.u_tx.lane_tx_data) were 1.215 ns before the mean of
the 93 port registers against the window of 1.2 ns (3% of 40 ns). Delaying
those registers in functional mode would not help, because they already sit
within 0.13 ns of the latest lane_tx_clk arrival. flow/balance.tcl therefore
puts a chain of three sg13g2_buf_2 on scan_clk ahead of the lane controller's
shift input (u_occ_lane.u_shift_mux A1), which moves the lane tree in shift
mode alone. The table gives the shift-mode arrivals at the slow corner on
placement parasitics, read in a separate session. The mean is over all 9,293
scan_clk sinks, not over the port registers alone.

==========================  ===================  ===================
Figure (ns)                 Flow of main         s5
==========================  ===================  ===================
Mean scan_clk arrival       3.499                3.236
lane_tx_data registers      2.487 to 2.604       2.625 to 2.742
Earliest below the mean     1.012                0.611
==========================  ===================  ===================

The flow of main's figure is read on its 6_3_balance.odb, s5's on 6_cts.odb.
The sign-off figure needs a routed run.

9 Setup and hold at the tree stage
==================================

The table gives the flow's own worst slack after each tree stage in ns, for
the flow of main and for s5 from the same placed database: functional from
flow/cts.tcl's report, shift and capture from flow/hold.tcl's after repair.

================  ========  ==============  ==============
Mode and figure   Corner    Flow of main    s5
================  ========  ==============  ==============
func setup WNS    slow      -0.804          -0.850
func setup TNS    slow      -17.90          -8.93
func hold WNS     slow      0.058           0.109
func hold WNS     fast      0.062           0.052
shift setup WNS   slow      6.990           6.990
shift hold WNS    slow      0.105           0.114
shift hold WNS    fast      0.034           0.100
capture setup     slow      -0.940          -0.967
capture hold WNS  slow      0.105           0.114
capture hold WNS  fast      0.100           0.094
================  ========  ==============  ==============

Hold slack is 52 ps or more in every mode. Three worst slacks are slightly worse
than on the flow of main: functional setup by 46 ps, capture setup by 27 ps
and functional hold at the fast corner by 10 ps. The functional worst path is
the same in both (u_egress_b.u_gate.cycle_left[32]), and both its clocks
arrive about 0.25 ns earlier. On global routes (the clock report's last line)
the worst setup slack is -2.549 ns against -2.704 ns and the worst hold
slack 0.012 ns against -0.286 ns, but the total negative setup slack is
-302.3 ns against -227.6 ns.

10 What was not run
===================

- No run of the new structure was routed or extracted, so the routed
  insertion delay and skew, and sign-off's clocks check (typical slew, port
  register window), are not measured. Section 7 gives what the two
  global-route readings lead to expect.
- Every run uses the constraints and flow of commit 425aa54. The constraints,
  the wire estimate and the repair settings have changed on main since, and
  the structure was not run with them.
- Runs s1 to s3 stopped after the tree stage, and s6 after its balance.
- The typical slew and the shift-mode arrivals come from separate sessions on
  placement parasitics, not from sign-off.
- Equivalence, the scan shift simulation, the controller simulations and the
  floorplan and scan check were not run on a netlist with the gate copies.
  Every copy takes the enable and test enable of its original and a clock
  from the same tree.
- At the end of flow/cts.tcl in s5 the driver of one gate enable
  (_225718_, into _228753_ and its six copies) is 0.09 ns over its slew limit
  of 2.51 ns on placement parasitics. repair_design right after the cloning
  found nothing to repair in a trial session, so the cause lies later in the
  stage and was not analysed.
- The setup figures of the flow of main and s5 differ at the worst endpoint
  (u_egress_b.u_gate.cycle_left[32], -0.804 and -0.850 ns), where both launch
  and capture clocks moved about 0.25 ns earlier. That path is a logic miss
  of its own.
- The copies add 2,222 sg13g2_slgcp_1 (68,500 um2) and 826 sg13g2_buf_2
  (7,500 um2) of cell area, and the clock power that they bring was not
  estimated.

11 Closing run 0
================

Closing run 0 (runs/signoff_run_0.rst) built the chosen structure with the fitted
wire RC of runs/parasitics.rst. On the extracted routed database (``make
clock_report_final``) the core clock reaches its sinks between 2.814 and
3.380 ns with 0.566 ns of skew, against 3.435 ns and 0.589 ns in the first full
sign-off, so the insertion still misses 3.0 ns by 0.38 ns. On global routes
the balance passes estimated 3.2 to 4.3 ns and put chains on the latest
branch, so the structure's gain of section 7 did not carry over whole. The
lane clocks meet both targets (1.618 / 0.325 ns and 1.423 / 0.147 ns). ctrl_clk,
balanced with five delay cells on placement parasitics, arrives 1.07 ns after
the core mean once routed. One copy of the RMII clock mux that the cloning
made was left out of the tree builder's nets and drives 55 registers directly,
which the sign-off command fails on fanout, typical-corner clock pin slew (730
ps) and scan_clk port register skew.

12 Clock estimate, balance and the ctrl chain
=============================================

Three causes of closing run 0's clock misses were found on its routed
database, and each was changed at its cause.

- The clock wire estimate. Placement estimates used 2.50 ohm/um and
  0.350 fF/um for clock nets, and put the core tree 1.14 ns later than the
  extraction (4.170 against 3.026 ns mean). Matched values of 0.75 ohm/um and
  0.200 fF/um (runs/parasitics.rst, section 5) give every one of the 7,804
  core sinks within 0.056 ns rms of the extraction (mean difference 0.004 ns,
  worst -0.23 and +0.15 ns, correlation 0.92), read in one session on that
  database.
- The balance on global routes. flow/balance.tcl ran its passes on global-route
  parasitics, which use the per-layer values fitted to signal nets. In the first
  pass of trial run A (runs/signoff_run_b.rst, section 1), with the matched placement values, the
  tree stage left the core sinks between 2.186 and 2.631 ns. The global-route
  reading then put them between 2.846 and 3.998 ns, and four passes added 228
  buffers to bring them to 3.879 to 4.465 ns (build log
  balance_on_global_routes.log). That run was stopped at global routing, and
  the passes now run on the matched placement estimate.
- The ctrl chain and the RMII mux copy. The ctrl delay cells sat behind the
  ctrl mux, so scan_clk passed them too, and the capture-mode port register
  window held ctrl registers 2.59 ns after the RMII ones. They now sit on the
  mux's functional input. The chain takes delay cells while a whole one fits
  and sg13g2_buf_2 for the rest. The copy of the RMII clock mux was made by
  the setup repair's gate cloning after the tree (cts.log of closing run 0,
  CloneMove), not by the gate copies, and that repair and the one on global
  routes now run with -skip_gate_cloning.

The table gives the clock report on the extracted routed databases
(``make clock_report_final``, slow corner, ns) of trial run A and closing
run B of runs/signoff_run_b.rst, with closing run 0 beside them. Run B adds
the root buffers behind the clock muxes to run A's tree.

===========  =====================  =====================  =====================
Clock        Run 0                  Trial run A            Closing run B
===========  =====================  =====================  =====================
core_clk     2.814 to 3.380, 0.566  2.091 to 2.712, 0.621  2.152 to 2.666, 0.514
lane_tx_clk  max 1.618, 0.325       1.155 to 1.548, 0.393  1.256 to 1.474, 0.218
lane_rx_clk  max 1.423, 0.147       1.097 to 1.293, 0.196  1.282 to 1.459, 0.177
ctrl_clk     mean 4.169             mean 2.383             mean 2.356
core mean    3.096                  2.367                  2.363
===========  =====================  =====================  =====================

Core insertion from the port is 2.666 ns in run B, against the target of
3.0 ns, and core skew 0.514 ns against 0.6 ns, so the clock report passes.
The ctrl clock's mean lies 7 ps before the core mean. Run A's core skew
missed by 21 ps, with its earliest sinks 0.07 ns before the placement
estimate; run B's tree differs only at the mux roots and in placement.


13 Clock gate span
==================

Run B missed the typical-corner clock pin slew by 3.4 ps (153.4 ps against
150 ps) on 15 registers behind copies of one clock gate, sg13g2_slgcp_1, the
kit's only drive for a clock gate with a test enable. A copy drove at most
five registers within a half perimeter of 80 um. Five clock pins of 2.9 fF
(Liberty, typical) weigh less than the wire: about 100 um at the matched
clock estimate of 0.2 fF/um (runs/parasitics.rst, section 5), so the span,
not the group size, was cut, to 60 um (flow/config.tcl, gate_group_span).

On closing run C's placed database the flow's grouping procedure makes 2,828
copies of 438 gates at 60 um and 2,257 at 80 um (scratch session on
5_2_placed.odb; the flow's own count at 60 um is in cts.log of run C). The
sign-off command's clocks check of run C passed 24 of 24 items: the worst
typical-corner clock pin slew is 137.1 ps (u_conv.u_framer_a.stamp[30]),
with no pin of 9,354 over 150 ps.

The tree stage's report lists slew violations on the gates' enable pins
(GATE) after the copies: each enable net reaches up to eight copies spread
over their groups behind one weak driver, and the first repair that buffers
them is the electrical repair on global routes, which inserted 986 buffers
over the whole design in run C.
The tree stage's setup repair therefore starts from -2.03 ns on such an
enable. An electrical repair right after the copies was not tried.

The clock report on run C's extracted routed database (``make
clock_report_final``, slow corner, ns):

===========  =====================  =====================
Clock        Closing run B          Closing run C
===========  =====================  =====================
core_clk     2.152 to 2.666, 0.514  2.139 to 2.671, 0.531
lane_tx_clk  1.256 to 1.474, 0.218  1.256 to 1.641, 0.385
lane_rx_clk  1.282 to 1.459, 0.177  1.172 to 1.513, 0.341
ctrl_clk     mean 2.356             mean 2.421
core mean    2.363                  2.352
===========  =====================  =====================

Every domain meets its targets (core 3.0 / 0.6 ns, lane 2.7 / 0.5 ns). The
ctrl clock's mean lies 69 ps after the core mean (7 ps before in run B).


14 Late clock gate and the RMII port net
========================================

14.1 Cause
----------

On closing run E's final views (``make clock_report_final`` on commit
ec286d6, runs/signoff_run_e.rst) the core clock reached its sinks between
2.070 and 2.717 ns at the slow corner, a skew of 0.648 ns against the target
of 0.6 ns. The two latest sinks (2.717 ns; the next one 2.658 ns) were the
registers behind one clock gate copy, _114401__clone_22. The gate lies 80 um
from the level-7 buffer of its branch, but the tree builder hung it on
clknet_leaf_20, whose buffer stands 95 um north of the gate and reaches it at
2.407 ns. The leaf net clknet_leaf_642 has its buffer 93 um from the gate,
reaches its loads at 2.166 ns and drives four pins, so it has room under the
fanout limit of 8 (scripts/clock_report.tcl and a scratch session on the same
database).

The same views put the rmii_clk port net bare from the east pin to the clock
mux, 1,176 um of Metal5 with 0.294 pF at the slow corner, which made the func
timing models read every rmii_clk arc 0.10 ns late (runs/handoff.rst,
section 5).

14.2 Change
-----------

The clock sinks stage (flow/clock_sinks.tcl) takes two new lists from
flow/config.tcl. clock_sink_moves names a clock pin and the leaf net that it
moves to; the stage stops with an error if either is missing or the leaf is
already at the fanout limit. clock_port_buffers names a clock port and a
buffer master: the buffer goes on the pin side of the port net, placed 10 um
inside the core at the pin and legalized with every other cell locked. Both
nets of each change are routed again, alone.

The pin and the leaf of clock_sink_moves carry the names that synthesis and
the tree stage generated for this netlist, so the list holds for this netlist
only and must be derived again from the clock report after any change to the
netlist. The stage stops on a name that is missing, but not on one that has
come to mean another cell.

14.3 Result
-----------

On closing run F (run E's second ECO round and the new stage, in a copy of
run E's build folder) the stage moved _114401__clone_22/CLK to
clknet_leaf_642_clock_trunk_net_1 and put rmii_clk_port_0 (sg13g2_buf_16) at
2154.24, 846.72 um. The incremental route left clock_trunk_net_1 and
net33328 open, and one reroute round joined them: 2 pins moved, 6 nets
routed again, 0 violations. The clock report on the stage's database
(scripts/clock_report.tcl on 8_sinks.odb with its own extraction, slow
corner, ns):

===========  =====================  =====================
Clock        Run E, final views     Run F, clock sinks
===========  =====================  =====================
core_clk     2.070 to 2.717, 0.648  2.070 to 2.651, 0.582
===========  =====================  =====================

The core skew meets the target of 0.6 ns. The RMII registers are clocked
0.15 ns earlier than in run E, since the buffer now drives the long wire. The
third ECO round after the stage (runs/eco.rst, section 9) changes one data
buffer and routes the two trunk nets above again. The clock report on the
final views of run F was not run before its machine was shut down; closing
run G, its rebuild from an empty build folder, ran it in ``make signoff``
(``make clock_report_final``): core_clk 2.069 to 2.651 ns, skew 0.582 ns;
lane_tx_clk 1.224 to 1.514, 0.290 ns; lane_rx_clk 1.171 to 1.494, 0.323 ns;
rmii_clk 1.486 to 1.942 ns; ctrl_clk mean 41 ps after the core mean
(runs/signoff.rst, section 3). Every domain meets its targets.

15 Tree nets round the central macros
=====================================

15.1 Question
-------------

On release 2.0's final views ``make clock_report_final`` gave core_clk 2.106 to
2.897 ns, a skew of 0.791 ns against 0.6 ns (runs/release_2_0.rst, section 4).
The clock report on the clock sinks stage's database of the same run, with its
own extraction (scripts/clock_report.tcl on 8_sinks.odb), gave the same
figures, so the stages after it do not change the core clock.

15.2 Cause
----------

A scratch session on the final views (their extraction, slow corner) walked the
tree from the 245 core sinks later than 2.55 ns. The trunk was not the cause:
clock_trunk_1 drove its net at 1.002 ns, against 1.095 ns in the tree stage's
report. The late sinks hang below tree nets whose routed wire is three to four
times their half perimeter:

==================================  =============  =========  ==============
Net driver                          Half perim.    Wire       Loads
==================================  =============  =========  ==============
clkbuf_leaf_267                     260 um         1,096 um   4
clkbuf_7_13__f                      266 um         1,212 um   5
clkbuf_7_74__f                      322 um         1,375 um   6
clkbuf_5_3_0                        198 um         807 um     4
==================================  =============  =========  ==============

The stream table and recovery history SRAMs lie across the middle of the core,
784 um wide and 64 um tall. Over them only Metal5 is free for signal wires,
and Metal5 runs east to west, so a net with pins below and above one of them
runs round its nearer end. The tree builder clusters by distance alone:
clkbuf_leaf_267 stands below the stream table and drives two clock gates above
it, reached through 432 um of Metal5 and a Metal4 riser at the macro's west
end; those gates were 0.4 ns later at their outputs than their siblings, and
their registers were the latest core sinks (2.897 ns). clkbuf_5_3_0 stands
below the same macro and drives four level-7 buffers above it, one of which,
clkbuf_7_13__f, drives five leaves back below it.

15.3 Change
-----------

The clock sinks stage (flow/clock_sinks.tcl) gains a second rule, after the
far-register rule: a load of a tree net that lies below or above a macro,
within its width, from its driver moves to the net of the same level and tree
whose driver reaches it by the shortest route (the Manhattan distance plus the
way round the macro's nearer end), where that is shorter by more than
clock_sink_detour (100 um) and the new driver's clock arrives within
clock_sink_window (0.1 ns) of the old one's, on the second ECO round's
extraction. The stage now loads the slow corner's timing for that window.

15.4 Trials
-----------

Each trial ran the stage on release 2.0's second-round database
(8_eco2.odb), in a scratch build folder, and ``scripts/clock_report.tcl`` on
its result with its own extraction (slow corner, ns). Trial 1 is the rule of
15.3; trials 2 and 3 add bounds on the nets that take loads and move buffers
whose loads all lie round a macro to their side.

=======  ==========================================================  ======  ======  ======  =====
Trial    Rule                                                        Moved   Min     Max     Skew
=======  ==========================================================  ======  ======  ======  =====
base     release 2.0's clock sinks stage                             10      2.106   2.897   0.791
1        15.3                                                        58      2.083   2.718   0.635
2        1, a level net takes a load no farther than its farthest    29      2.051   2.726   0.675
         one and at most one new load, leaves take loads up to
         100 um beyond theirs, and 8 buffers move to their loads
3        2 with at most two new loads on a level net                 32      2.054   2.736   0.682
=======  ==========================================================  ======  ======  ======  =====

Every trial routed clean (0 unrouted, 0 router violations, 0 antenna nets).
Trial 1 took the latest sinks from 2.897 to 2.718 ns. Its latest sinks were
then the u_tsx registers above the stream table's east end, whose level-7 net
clknet_7_78 had taken clkbuf_leaf_25, 520 um west of its driver: that net's
six other leaf buffers were 0.115 ns later at their inputs and 0.18 ns at
their outputs than on the base database (the flow's slow-corner extraction,
flow/extract.tcl). Two leaves added to clknet_7_76, 22
and 165 um from its driver, made its other leaves 0.08 ns later. Trials 2 and
3 bounded those additions, but their latest sinks came out later than trial
1's, and their earliest sinks 0.03 ns earlier; which moves did that was not
traced.

The rule of trial 1 is the one in flow/clock_sinks.tcl. None of the trials
meets the target of 0.6 ns, and no trial went on to the third ECO round and
the final views. Still open: a bound that keeps trial 1's moves off the nets
whose other loads are late, or a tree stage that keeps clusters on one side of
the central macros, with a new layout run from the stage that changes.

16 Balance on the routed tree
=============================

16.1 Change
-----------

Section 15 left the core skew at 0.635 ns on trial 1. The tree stage balances
the branches on placement estimates, which do not see a wire that runs round a
macro, so its window of 0.45 ns does not hold on the extraction. Two changes
follow.

* The tree stage (flow/cts.tcl) applies the macro-crossing rule of 15.3 before
  its balance, with the placement estimate for the window (cts_crossing_detour
  100 um, cts_crossing_window 0.1 ns). The rule is shared in
  flow/clock_procs.tcl and now takes clock nets only, so the scan enable tree,
  which the tree builder also names clknet, stays out. On release 2.0's
  placement it moved 52 loads, and the balance ended at 2.187 to 2.619 ns on
  the estimate, against 2.175 to 2.619 ns without the moves. Loads whose nets
  have no sibling on their side stay where they are, among them six leaf
  buffers on one level-7 net 778 to 829 um round the stream table.
* A clock skew stage (flow/clock_skew.tcl) after the clock sinks runs the tree
  stage's top-down balance once more, on the extraction of the routed tree
  (8_sinks_slow.spef), with a window of 0.45 ns and steps of 0.09 to 0.13 ns.
  Each chain's buffers are legalized alone and the nets that they split are
  routed incrementally. The third ECO round reads its database.

16.2 Trial
----------

The clock skew stage ran on trial 1's database of section 15 (release 2.0's
netlist, 6 threads), and ``scripts/clock_report.tcl`` on its result with its
own extraction (slow corner, ns).

=======  ====================================  ======  ======  ======  =====
Trial    Database                              Chains  Min     Max     Skew
=======  ====================================  ======  ======  ======  =====
1        section 15, trial 1                   0       2.083   2.718   0.635
4        1 with the clock skew stage           16      2.255   2.716   0.460
=======  ====================================  ======  ======  ======  =====

The stage read 2.156 to 2.813 ns on the flow's slow extraction, which scales
the capacitance, and added 20 buffers in 16 chains. Its incremental route left
net35013 open, which was routed again alone, and ended with 0 unrouted nets, 0
router violations and 0 antenna nets. The earliest sinks moved 0.17 ns later
and the latest stayed. The trial did not go on to the third ECO round, so its
effect on setup and hold slack was not measured. The release run of release
2.1 is the first layout run with both changes.

.. ============================================================================
.. release_2_1.rst  Release 2.1 layout runs: reset repairs and clock skew
.. ============================================================================

=============================
Release 2.1 layout runs
=============================

1 Change
========

Release 2.1 is release 2.0's sources with two repairs (design review, section
4: D14, the core halves of the lane and RMII crossings and the AXI slave's
handshake cleared on their own clock's edges; D15, the RMII sent-frame count
across an RMII reset) and the clock tree changes of runs/clock_tree.rst,
section 16, laid out from synthesis. The reset-level check fails on release
2.0's RTL (115 registers beyond its six written exceptions) and passes on
release 2.1's, and the bench case reset_at_frame_end fails on release 2.0
(RMII A TX_FRAMES missed the frame at 0 to 15 ns) and passes on release 2.1.
``make bench`` passes its 12 runs, and ``.ci/run`` passed with an empty HOME
on a clean clone of commit 7749647 (the sign-off command's lock, design, bench,
coverage and mutant checks among them).

2 Flops and area
================

The scan domains after synthesis (build/flow/reports/synth_domains.rpt) and
the synthesized area (synth_stat.rpt) of run A:

=======================  ==============  ==============
Figure                   Release 2.0     Release 2.1
=======================  ==============  ==============
Core flops               7,753           7,751
Lane flops               1,182           1,182
Slow domain flops        395             396
Synthesized cells        68,656          68,656
Synthesized area (um2)   1,781,192       1,781,742
Floorplan utilization    52.4%           52.4%
=======================  ==============  ==============

The two core-domain level synchronizers of two flops became one sampling flop
each, and the slow domain gained the flop that samples the ctrl reset. The 16
chains of at most 600 flops stand (13 core, 2 lane, 1 slow).

3 Run A
=======

Run A was ``make signoff`` on a clean clone of commit ada5a7f, continued from
the stage that each later fix changed:

* the global route (7749647), since the running make had read the Makefile
  before the clock skew stage was added to it;
* the clock skew stage, twice. Its incremental route left the core tree's
  level-0 net clknet_0_clock_trunk_net_1 and its twin over the antenna ratio,
  first with no rule for it (0333283) and then after three rounds of routing
  them alone. A chain of sg13g2_buf_2 ahead of a level-2 sg13g2_buf_16 had
  taken the place of that buffer's larger gate on the net. From bca70e2 a chain ahead of a tree
  buffer starts with a buffer of that size, and the stage routed clean;
* the third ECO round, whose incremental global route stopped on GRT-0116
  after its hold repair. From c65374d the ECO rounds leave what overflow remains
  to the detailed router, which ended with 0 violations.

Changing flow/wire_procs.tcl and flow/eco.tcl for the second and third of
these made them newer than the first two ECO rounds' databases. Neither change
alters what those rounds ran (the new branches act only on an antenna
violation of a touched clock net or on overflow, and neither occurred there),
so the two files' times were set back in the run's clone and those rounds were
kept.

The tree stage moved 44 loads off nets that run round a macro and balanced
the core tree at 2.148 to 2.574 ns on placement estimates. The global route had
no overflow (worst setup -0.69 ns on the scaled estimate before the ECO
rounds), and the detailed route ended with 0 violations. The clock sinks stage
after the second ECO round moved no load.

The clock skew stage read 2.172 to 2.826 ns on the flow's slow extraction and
added 18 buffers in 13 chains, ahead of three of the four level-2 buffers of
each of the two core trees and of seven level-5 buffers. ``scripts/clock_report.tcl`` on its
database (own extraction, slow corner) gave:

==========  ======  ======  ======  ======  =====
Clock       Sinks   Min     Mean    Max     Skew
==========  ======  ======  ======  ======  =====
core_clk    7,758   2.380   2.594   2.831   0.452
lane_tx     715     1.184   1.412   1.504   0.321
lane_rx     470     1.030   1.287   1.398   0.368
==========  ======  ======  ======  ======  =====

The chains moved most core sinks later, and ctrl_clk, which the tree stage
balances to the core's mean insertion, stayed where it was. The third ECO
round found 187 hold endpoints at -0.086 ns, and after its own route and
extraction left these hold figures (the round's read-back, fast corner):

=======  ======  =======
Mode     Setup   Hold
=======  ======  =======
func     +0.245  -0.069
capture  +0.245  -0.018
shift    +0.246  -0.051
=======  ======  =======

The worst func path runs from u_regs.request_wdata[15] on ctrl_clk (0.939 ns
of clock at the fast corner) to u_frer.u_cam.entry_da[63] on core_clk (1.371
ns). The shift misses are clock gate enables and an egress list address in
chained subtrees. The round's repair read its estimate for the request nets,
which put the worst at +0.008 ns, and stopped.

The load repair stage changed 2 cells, and the final views were written.
``scripts/clock_report.tcl`` on them (own extraction, slow corner) gave core_clk
2.376 to 2.827 ns, a skew of 0.452 ns, with the lane figures of the table
above. The sign-off command on these views, outside ``make signoff``
(``signoff run signoff/spey_gw.toml -j 4`` with its own output folder), is
recorded in section 5.

4 Change for run B
==================

Commit 3046fa9 moves the clock sinks and clock skew stages ahead of the three
ECO rounds, on the routed database's extraction, so that every round repairs
what the chains change, and the third round reads the second's database. The
clock skew stage also delays ctrl_clk by as much as its chains move the core
mean on placement estimates. Run B continues run A's clone from the clock
sinks stage with run A's stages up to the detailed route.

5 Sign-off command on run A's views
===================================

``signoff run signoff/spey_gw.toml -j 4`` ran on run A's final views with its
own output folder, outside ``make signoff``, while run B used the rest of the
machine. By the time of this record it had given:

==============================================  ======  ==================================================
Check                                           Result  Figure or note
==============================================  ======  ==================================================
design, size, structure, placement, macros      pass    14, 2, 7, 3 and 19 items
equiv, bench, coverage                          pass    6, 20 and 3 items
crossings                                       pass    17 of 17 items with the crossing list of e76fb5a
lvs, drc, antenna, routing, grid                pass    13, 3, 1, 6 and 7 items
parasitics, corners, power                      pass    3, 15 and 7 items
sdc, constrained, exceptions                    pass    34, 26 and 3 items
electrical                                      fail    fanout: u_rmii_clock_mux.u_cell drives 10 pins
                                                        (at most 8) in every mode and corner
slack                                           fail    hold -0.069 ns func, -0.051 ns shift, -0.018 ns
                                                        capture, fast corner (section 3)
clocks                                          fail    clock pin slew 172 ps (at most 150 ps, typical),
                                                        u_rmii_b.u_tx_fifo.rd_gray[2], 3 of 9,347 pins
==============================================  ======  ==================================================

The remaining checks had not finished. The fanout miss comes from the tree
stage: the tree builder gave the RMII root buffer a clone that drives more than
eight leaves, and the twins that the stage adds for the fanout limit share the
clone's input, which is the clock mux's output. From commit 1aeb2d7 a mux
output over the limit gets root buffers of its own; on run A's placement the
tree stage then gives u_rmii_clock_mux two of them. The RMII clock pin slew was
not traced.

6 Runs B and C
==============

Run B is run A's clone continued from the clock sinks stage with the flow of
3046fa9 (the clock stages ahead of the ECO rounds). It keeps run A's tree, so it
still carries the RMII fanout miss. Its ECO rounds read back:

=========  ======  =====================  =====================
Stage      Setup   Hold, fast (func)      Hold, fast (shift)
=========  ======  =====================  =====================
before 1   +0.007  -0.118                 -0.304
after 1    -0.039  +0.036                 +0.036
after 2    +0.155  +0.036                 +0.036
after 3    +0.155  +0.045                 +0.045
=========  ======  =====================  =====================

(setup at the slow corner in func). The reordering lets the first round
repair the hold that the balance chains make. Run B went on to its final views
and was in the sign-off command at the time of this record. Run B's clock skew stage read
2.186 to 2.842 ns on the flow's extraction and delayed ctrl_clk by 0.189 ns
with two cells against a core shift of 0.165 ns on placement estimates.

Run C is ``make signoff`` from the tree stage with commit 1aeb2d7, in a clean
clone whose stages up to the placement were copied from run A's (the same
sources and settings; the clone's file times were set so that make kept
them). It had reached the global route at the time of this record.

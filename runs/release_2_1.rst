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

7 Change for run C's clock sinks stage
======================================

The three RMII registers over the clock pin slew limit on run A's views
(u_rmii_b.u_tx_fifo.rd_gray[2], rd_binary[0] and rd_binary[1], 172 ps at the
typical corner against 150) hang on clonenet_1_u_rmii_clock_mux_root_net_0.
Its driver, the tree builder's clone of the RMII root buffer, and the eight
twins that the tree stage gives it for the fanout limit stand together at
2,110 um, 600 um and take their loads in strips from west to east. On the east
edge the loads lie in one strip 570 um tall, so the twin nets run from y = 290
to 870 um: the clone's net carried 187 fF of wire, its output slew was 90 ps
and the registers 310 um south of it saw 172 ps (OpenSTA on run A's
sign-off views, typical corner). The next worst clock pin on those views was
137 ps, on a clock gate copy's net.

Commit d8f8ddd gives the clock sinks stage a section for such roots: where
a load of a clock mux's root buffer and its twins lies more than 200 um
(clock_root_reach) from its buffer, the group's loads are shared out again by
place within the fanout limit and each buffer moves to the centre of its
share. On run C's tree database it left every share within 200 um, and the
worst clock pin slew on placement estimates (typical corner) was 135 ps, at a
gate copy's net. Run C and the release run (section 9) had not reached the clock
sinks stage when the commit was pulled into their clones.

8 Run C
=======

Run C is ``make signoff`` from the tree stage in a clean clone of commit
1aeb2d7, with the stages up to the placement copied from run A's (the same
sources and settings; the clone's file times were set so that make kept them).
The session that ran it stopped in the detailed route, and ``make signoff``
was started again in the same clone, which went on from the detailed route.
Commit d8f8ddd (section 7) was pulled into the clone during that route, before
the clock sinks stage. The stages read flow/config.tcl itself; its section
files under build/flow/settings only mark which stages a change restarts. The
running make had already taken the clock sinks section file as up to date, so
a later make in the clone rewrote it and took the clock sinks stage and all
after it for out of date. Since the stages from the clock sinks stage on had
run with the pulled files, the times of flow/config.tcl, flow/clock_sinks.tcl
and the two section files that make had rewritten were set back in the clone,
and ``make -q`` then found the final database up to date. No stage ran twice.

The flow's own figures (slow corner setup, fast corner hold, func; the ECO
rows are the rounds' read-back on the extraction scaled to sign-off's
corners):

===========================================  ============================
Stage                                        Figure
===========================================  ============================
Floorplan utilization                        52.4%
Clock tree, func setup / hold                -0.028 / +0.093 ns
Core skew at the tree (balance.rpt)          0.418 ns (2.136 to 2.554 ns)
Global routing overflow                      0
Detailed routing violations, antenna nets    0, 0
Clock sinks stage                            0 loads moved; RMII root: 80
                                             loads shared among 10
                                             buffers (one added); rmii_clk
                                             port buffer
Clock skew stage                             2.152 to 2.724 ns before, 9
                                             chain buffers; ctrl_clk 0.095
                                             ns later against a core mean
                                             0.066 ns later
First ECO round, before (setup / hold)       +0.172 / -0.254 ns
First ECO round, after                       -0.020 / +0.043 ns
Second ECO round, after                      +0.163 / +0.043 ns
Third ECO round, after                       +0.163 / +0.051 ns
Load repair stage                            0 cells changed
===========================================  ============================

``scripts/clock_report.tcl`` on the clock skew stage's database (own
extraction, slow corner) gave core_clk 2.245 to 2.748 ns, a skew of 0.503 ns,
lane_tx_clk 0.321 ns and lane_rx_clk 0.376 ns. On the clock sinks stage's
database and its typical extraction, the worst clock pin slew was 132 ps, at
u_frer.u_cam.entry_da[582], a clock gate copy's load; the three RMII B
registers of section 7 no longer stood above 120 ps.

The sign-off command in run C's ``make signoff`` gave:

::

    SIGNOFF PASS spey_gw: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    figures: ... synth_cells=68656 power_mw=60.124 setup_slack_ns=0.1631 hold_slack_ns=0.051371 timed_endpoints=82729 exceptions=32 excepted_endpoints=75577

and every own check after it passed (the table of section 9 gives the same
figures). The clock pin slew check passed with 134.8 ps at
u_frer.u_cam.entry_da[582], and the mutation check caught 27 of 30 mutants
(two more proved equivalent) and 20 of 20 in control logic, with survivors 4,
14 and 24. ``make handoff``, ``make handoff_check`` and ``make
handoff_check_fails`` ran on run C's final database while its sign-off
command ran (section 10).

9 Release run
=============

The release run is ``make signoff`` on a clean clone of commit 56008bc in an
empty build folder under /var/cache, started beside run C. Commit d8f8ddd was
pulled into the clone while its global placement ran, so every stage from the
tree stage on ran with d8f8ddd's files, and the stages before it have the same
inputs at both commits (d8f8ddd changes the clock sinks stage's script and its
settings section only). The run therefore stands for ``make signoff`` on
d8f8ddd, release 2.1's commit. The flow took 3 hours 52 minutes from
synthesis to the final GDS at 8 and 12 threads a stage, beside run C's later
stages and sign-off command.

Its databases equal run C's byte for byte from the global route on (compared
with cmp: 7_groute.odb, 8_sinks.odb, 8_skew.odb, 8_eco3.odb and the final
database, DEF and netlist). The final GDS differs from run C's only in the
time stamps of its library and structure headers. Run C's flow figures of
section 8 are therefore the release run's.

The sign-off command (``signoff run signoff/spey_gw.toml --record``) gave:

::

    SIGNOFF PASS spey_gw: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    figures: ... synth_cells=68656 cell_area_um2=1.4286e+06 power_mw=60.124 setup_slack_ns=0.1631 hold_slack_ns=0.051371 timed_endpoints=82729 exceptions=32 excepted_endpoints=75577

Its report equals run C's in every figure, item and verdict but for the run
times and the paths of its output folder. runs/signoff.csv holds the figures
that its ``--record`` wrote. The sign-off command took 57 minutes and the own
checks 7, so ``make signoff`` took 4 hours 57 minutes in all.

The project's own checks after it gave:

=========================  ======  =================================================
Check                      Result  Figure
=========================  ======  =================================================
scan_shift                 pass    16 chains of the final netlist, 1,322 bits each
occ                        pass    two pulses per capture, both controllers
xprop                      pass
reset_levels               pass    37 flops of 6 registers, all by written exception
clock_report_final         pass    core_clk skew 0.515 ns (2.264 to 2.778 ns)
check_floorplan_final      pass    61.7% placed, 16 chains, longest 597
bench                      pass    12 of 12 runs
gate_reset                 pass    three power-up fills
=========================  ======  =================================================

``scripts/clock_report.tcl`` on the final views (own extraction, slow corner):

============  =======  ========  ========  ========  ========
Clock         Sinks    Min       Mean      Max       Skew
============  =======  ========  ========  ========  ========
core_clk      7,758    2.264     2.515     2.778     0.515
ctrl_clk      98       2.363     2.514     2.580     0.218
lane_tx_clk   715      1.208     1.436     1.533     0.325
lane_rx_clk   470      1.015     1.272     1.391     0.376
rmii_clk      298      1.672     2.202     2.552     0.879
============  =======  ========  ========  ========  ========

Lock is not applicable in the clone, which lies outside the project's folder,
so the locked limits were not compared there; CI compares them. No
``--release`` run was made on these views.

``make picture`` on run C's final views drew doc/figures/spey_gw_routed.png
(87,031 logic cells), and ``make integration_figures`` gave the same die, 210
pin places, supply straps and 487 rows as release 2.0. ``make line_rate`` on
d8f8ddd's RTL gave the same mean gaps as release 2.0 (100.8, 99.0 and 302.1
rmii_clk cycles), which stay a listed miss.

10 Hand-off views
=================

``make handoff`` (two sessions at a time, one corner a session) built the
views from run C's final database in 25 minutes, and ``make handoff_check``
read them back:

::

    check_abstract: 2189.76 x 1691.76 um, 210 signal pins, 57 supply shapes on TopMetal1, obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1, 0 failures: PASS
    check_model func slow: 316 figures of 204 ports compared, 20 not carried by a model, 0 output hold figures optimistic, ..., worst against its tolerance rmii_a_tx_en hold, +0.0018 ns against 0.0700 ns, 0 failures: PASS
    check_model shift slow: 198 figures of 204 ports compared, 4 not carried by a model, 3 output hold figures optimistic, ..., worst against its tolerance lane_tx_fwd_clk setup, -0.0539 ns against 0.0700 ns, 0 failures: PASS
    check_model capture slow: 250 figures of 204 ports compared, 70 not carried by a model, 3 output hold figures optimistic, ..., worst against its tolerance rmii_a_tx_en setup, -0.0498 ns against 0.0700 ns, 0 failures: PASS
    handoff_check: PASS

All nine models passed (the integration notes, section 9.3, give every row).
``make handoff_check_fails`` on the same views rejected the moved core_clk
pin, the shift model checked as the functional one (303 failing figures) and
the missing model. The same two targets ran on a copy of the release run's own
final database and GDS (HANDOFF_DB and HANDOFF_GDS). ``make handoff_check``
printed the same check lines and PASS. Those views equal run C's but for the
SPEF date lines and the order of two timing groups under one pin in seven of
the nine models (the sorted files are equal).

11 Open items and checks not made
=================================

``make line_rate`` stays a listed miss in signoff/pending (the transmit gaps
of section 9). No ``signoff run signoff/spey_gw.toml --release`` was made on
release 2.1's views, and the locked limits were compared by CI
(``signoff lock`` in the project's folder passed) and not in the clones.
``.ci/run`` passed with an empty HOME on a clean clone of commit dbc6c73, the
first commit of these records, in 561 seconds (the sign-off command's lock,
design, bench, coverage and mutant checks, the flow to global placement with
its early sign-off, and the project's CI checks).

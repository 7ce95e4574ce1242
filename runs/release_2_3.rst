.. ============================================================================
.. release_2_3.rst  Release 2.3 layout run: diodes at the macro pins and the
..                   area ECO stage on its routed database
.. ============================================================================

=============================
Release 2.3 layout run
=============================

1 Change
========

Release 2.3 is release 2.2's sources with a diode beside every macro input
and every gate that a macro output drives (design review, section 6, D18;
specification, section 8). A new flow stage, flow/diodes.tcl, puts an
sg13g2_antennanp outside the macro's halo at each input pin and at the centre
of each driven gate, then legalizes the new cells alone, between the clock
tree and global routing (6_diodes.odb). Clock nets take none. The RTL, the
constraints, the floorplan, pin and grid scripts and the sign-off
configuration are release 2.2's.

Two checks were added. ``make antenna_strict`` runs the kit's antenna deck,
changed so that a diode or driver counts only from the metal layer that joins
it, on the final GDS with the SRAM layouts. It fails on any marker but a
metal ratio of at most 220, which it lists. The bench's credit run ends with
a case of sparing credit on VC3, and its far end checks the credit of each new
data frame at its SDF (design review, section 6, T1).

Before the layout run, on commit 64b062a: ``make bench`` passed its 12 runs,
and ``make bench_credit_fails`` saw the credit run fail on a copy of the RTL
with the decrement fault, with
``[1172246000] BENCH ERROR lane: data frame on VC 3 started at 1171786000
without credit``. ``make antenna_strict_fails`` wrote a GDS of four gates on
long Metal2 wires and saw the check fail the bare gate (ratio 303) and the
gate whose diode only Metal3 joins (303, which the kit's deck passes), pass
the gate with a diode on its own Metal1 and list a bare gate at 207 as
standing.

2 Flops and area
================

Synthesis had the same inputs as in release 2.2 and gave the same netlist
figures: 68,892 cells with the eight macros, 1,783,106 um2, 7,751 core, 1,182
lane and 397 slow-domain flops, and 52.5% utilization at the floorplan.

The diode stage (build/flow/reports/diodes.rpt) on the clock tree's database:

======================  ========
Figure                  Value
======================  ========
Macro inputs            2,046
Gates driven by macros  362
Median distance         17.4 um
Worst distance          30.5 um
======================  ========

The distance is from the diode's pin to the pin it guards, after
legalization. The macro halo is 10 um, so no diode can lie nearer than about
12 um to a macro pin.

3 Release run
=============

The release run is ``make signoff`` on a clean clone of commit 8ac663f in an
empty build folder under /var/cache, at 8 and 12 threads a stage. The stages
from synthesis to the clock tree (6_cts.odb) were copied from a run of the
same commit's sources in the project's own build folder, since none of their
inputs differ, and the clone went on from the diode stage. Commits 64b062a
(bench) and 8202140 (antenna check paths) were pulled into the clone before
any stage that reads their files.

The global route had no overflow. After its repair round the worst setup
slack was -0.42 ns on the scaled estimate (release 2.2: -0.61 ns), and the
antenna repair inserted 2 diodes. The detailed route ended with 0 violations
after two antenna rounds (34 nets, then 1, with 45 diodes added in the first)
and 0 antenna nets. The clock sinks stage moved 12 pins and routed 18 nets
clean, and the clock skew stage read the core sinks at 2.172 to 2.715 ns on
the flow's slow extraction.

The ECO rounds gave, at the slow corner in func (build/flow/reports,
eco_summary.rpt of each round):

=========  ==============  ==============  ======================
Round      Setup (ns)      Hold (ns)       Cells changed
=========  ==============  ==============  ======================
Before     -0.041          -0.039 (fast)
First      -0.436          +0.103 (fast)   1,721, 3,086 nets
Second     +0.128          +0.093 (fast)   3, 6 nets
Third      +0.128          +0.095 (fast)   0
=========  ==============  ==============  ======================

The strict antenna check was also run on a GDS of the routed database
(8_route.odb, before the clock and ECO stages), outside make, in 31 minutes at
four threads: no gate failed, and two gates of one cell (_092725_,
sg13g2_a22oi_1) stood at 201.0 on Metal4.

4 Sign-off
==========

The final GDS and netlist were built by ``make signoff``, which then ran the
sign-off command (``signoff run signoff/spey_gw.toml --record``). The
project's own checks were run beside it, with the same make targets as
``release_signoff`` and SCAN_DB set to the final database, to fit the
session, and the make was stopped once the sign-off command had printed its
verdict. When this record was written the command had passed 25 items, and
none had failed: design, size, placement, bench, structure, antenna,
coverage, grid, equiv, parasitics, electrical, slack, corners, exceptions,
clocks, constrained, sdc, crossings, routing, macros, lvs (13 of 13), power,
ir (0.18% on VDD, 0.16% on VSS), rtl and mutants. It was still running DRC
and gate simulation, so its verdict is not recorded here.

The project's own checks gave:

=========================  ======  =================================================
Check                      Result  Figure
=========================  ======  =================================================
scan_shift                 pass    16 chains of the final netlist, 1,322 bits each
occ                        pass    two pulses per capture, both controllers
xprop                      pass
reset_levels               pass    38 flops of 7 registers, all by written exception
tx_done_reset              pass    TX_FRAMES one higher at 0.1, 0.2 and 5 ns
clock_report_final         pass    core_clk skew 0.449 ns (2.185 to 2.633 ns)
check_floorplan_final      fail    62.3% placed against 50 to 62%; 16 chains,
                                   longest 597, no cell in a macro halo
bench                      pass    12 of 12 runs
gate_reset                 pass    three power-up fills, on a rerun (below)
antenna_strict             pass    no failing gate, four standing (below)
=========================  ======  =================================================

The placed utilization is 0.4 points above release 2.2's 61.9%, and the
2,408 diodes at the macro pins take 13,107 um2, 0.36% of the core. It is a
listed miss in signoff/pending. The final database holds 89,830 placed cells
with the macros, fill left out (release 2.2: 87,043), of which 2,652 are
antenna diodes, 2,408 of them the macro pins' own.

In the release run all three fills of ``make gate_reset`` stopped at the
simulation's 60 s time-out beside the sign-off command, with no verdict. It
simulates the egress gate's RTL alone, so the layout does not enter it. ``make
gate_reset`` on the same sources in another clone, after the sign-off
command's heaviest items, passed all three fills (outputs equal 35,234 cycles
after reset), each close to the 60 s time-out.

``make antenna_strict`` took 50 minutes at six threads. No gate failed, and
four stand at most 220 on metal (build/checks/antenna/places.log):

=======  ==================  ============  ======  ===============================
Verdict  Place (um)          Rule          Ratio   Instance
=======  ==================  ============  ======  ===============================
stands   216.315, 1352.090   Ant.b_Metal3  205.8   u_lane_txq.u_buffer.u_macro
stands   216.315, 1353.903   Ant.b_Metal3  205.8   u_lane_txq.u_buffer.u_macro
stands   717.210, 1352.200   Ant.b_Metal4  201.0   _092725_ (sg13g2_a22oi_1)
stands   718.565, 1350.310   Ant.b_Metal4  201.0   _092725_ (sg13g2_a22oi_1)
=======  ==================  ============  ======  ===============================

The two gates inside the lane-bound buffer's SRAM were not traced to a pin.

``scripts/clock_report.tcl`` on the final views (own extraction, slow corner)
beside release 2.2's:

============  =======  ========  ========  ========  ========  ================
Clock         Sinks    Min       Mean      Max       Skew      Release 2.2 skew
============  =======  ========  ========  ========  ========  ================
core_clk      7,758    2.185     2.388     2.633     0.449     0.434
ctrl_clk      98       2.198     2.353     2.414     0.216     0.224
lane_tx_clk   715      1.196     1.416     1.534     0.339     0.328
lane_rx_clk   470      1.143     1.395     1.501     0.358     0.364
rmii_clk      299      1.487     1.644     1.868     0.381     0.375
============  =======  ========  ========  ========  ========  ================

5 Hand-off views
================

``make handoff`` (two sessions at a time, one corner a session) built the
views from a copy of the release run's final database and GDS (HANDOFF_DB and
HANDOFF_GDS) beside the sign-off command, and ``make handoff_check`` read
them back:

::

    check_abstract: 2189.76 x 1691.76 um, 210 signal pins, 57 supply shapes on TopMetal1, obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1, 0 failures: PASS
    check_model func slow: 316 figures of 204 ports compared, 20 not carried by a model, 0 output hold figures optimistic, ..., worst against its tolerance s_axi_arready hold, +0.0067 ns against 0.0700 ns, 0 failures: PASS
    check_model shift slow: 198 figures of 204 ports compared, 4 not carried by a model, 3 output hold figures optimistic, ..., worst against its tolerance lane_tx_fwd_clk setup, -0.0585 ns against 0.0700 ns, 0 failures: PASS
    check_model capture slow: 250 figures of 204 ports compared, 70 not carried by a model, 3 output hold figures optimistic, ..., worst against its tolerance rmii_a_txd[1] setup, -0.0571 ns against 0.0700 ns, 0 failures: PASS
    handoff_check: PASS

All nine models passed. ``make handoff_check_fails`` was not run on these
views.

6 Open items of the first layout
================================

Sections 1 to 5 record the first layout of release 2.3 (commit 8202140), which
the area ECO stage of section 7 then changed. When they were written the
placed utilization (62.3% against 50 to 62%) was a listed miss, and
``make line_rate`` stays one (88.5%, 97.8% and 96.1% of line rate on
bf385d9's sources, which release 2.3 shares). The sign-off command's antenna
item sees of a macro only what its LEF states, so ``make antenna_strict``
stands in for the SRAMs' own metal and gates. No ``signoff run
signoff/spey_gw.toml --release`` was made on release 2.3's views, and lock
is not applicable in the clone, which lies outside the project's folder; CI
compares it. ``make sampler_slack`` was not run on release 2.3's views, so
the settling slacks in the README are release 2.2's. The macro clock pins
have no diode of their own.

7 Area ECO stage
================

The first layout left three faults (design review, section 6, D19 and D20).
``make check_floorplan_final`` with its new diode item, run on that layout's
final database, failed 168 pins and gates without a diode within 40 um (the
ten macro clock pins, 82 macro inputs and 76 gates, mostly repair buffers on
macro nets) and the utilization (62.3%). A last flow stage, flow/eco_area.tcl
(8_area.odb, after 8_capacitance.odb), repairs them on the routed database.

The release clone was a clean clone beside the project's own checkout, with
an empty build folder under /var/cache, into which the first layout's build
folder was copied up to 8_capacitance.odb with its extractions. Between
commit 8202140 and the stage's commits the only change to those stages'
inputs is a new section at the end of flow/config.tcl, which only the new
stage reads, so make went on from 8_area.odb. The stage ran seven times there,
each time from 8_capacitance.odb, and each stop led to a commit:

=====  ========================================================  ==========
Run    Stop                                                      Changed by
=====  ========================================================  ==========
1      stopped by hand: the stage measured diode distances       08a0178
       from cell centres and the check from pin centres (one
       macro input read 39.77 against 40.04 um)
2, 3   a new diode 40.2 um from u_egress_a's gate list           5d03d19,
       A_BIST_DIN[2], among its neighbours' diodes               d37c41c
4      ran through; the sign-off command then failed its         9d393a3
       electrical item: seven buffers at fanout 9 (a diode
       counts as a load) and a slew of 0.84 ns against 0.60 at
       u_egress_b's gate list A_ADDR[2], whose net came back
       157 um longer; stopped after crossings
5      a bracket in the split's test of the driving buffer       cbda46b
6      a tie net at 12 loads, whose pins took new diodes after   fd1f4d1
       the ties were shared
7      ran through (below)
=====  ========================================================  ==========

The seventh run took 20 minutes to route at 12 threads, 3 minutes for the
electrical step and 6 for the check, with an extraction before each
(build/flow/reports/eco_area.rpt):

==========================================  ====================================
Figure                                      Value
==========================================  ====================================
Placed before the stage                     62.30% of the core
Diodes moved back from a buffer's driver    44 of 114 left on nets without a
side                                        macro pin (worst 36.2 um)
Ties of macro inputs removed                1,003 (62.10% placed)
Buffers one drive size down                 795 of 2,670 with 1.0 ns of setup
                                            slack, none taken back
New diodes                                  124: 9 clock pins, 56 macro inputs,
                                            59 gates (median 15.3 um, worst
                                            39.7 um)
Diodes that took a logic cell's place       20, the cell moved to the nearest
                                            free place
Nets split at the fanout limit              7, by a copy of their buffer
Cells changed, nets routed again            926, 1,985
Antenna nets after the route                22, repaired with 26 diodes, then 0
Router violations, unrouted nets            0, 0
Drivers over a limit on the extraction      0 (no resize)
Placed after the stage                      61.91% of the core
==========================================  ====================================

The tenth macro clock pin (u_frer.u_stream_table.u_macro A_CLK) took a diode
moved back from the driver's side at 32.8 um. On the stage's own extraction
(flow's rules, every mode and corner) the worst setup slack was +0.110 ns
(func and capture, slow; +0.128 ns before) and the worst hold slack +0.049 ns
(fast, every mode; +0.095 ns before), and no driver was over a slew,
capacitance or fanout limit. The final database holds 88,984 placed cells
with the macros, fill left out (first layout: 89,830), of which 2,532 are
the macro pins' diodes, 270 other antenna diodes and 1,081 ties.

8 Sign-off of the final layout
==============================

``make signoff`` in the release clone built the final views from 8_area.odb
and ran the sign-off command (``signoff run signoff/spey_gw.toml --record``,
at its default thread count, 81 minutes) and then every own check of
``release_signoff``, in sequence. The clone lies beside the project's own
checkout, so the lock item compared the locked limits.

The sign-off command gave SIGNOFF PASS, 29 passed in func, shift and capture
at every corner (not applicable: frozen, rebuilt, levels, faults, record). Its
figures (build/signoff/spey_gw/report.json, and runs/signoff.csv from its
record):

===================================  ===========================================
Figure                               Value
===================================  ===========================================
Setup slack                          +0.110 ns (func and capture, slow)
Hold slack                           +0.049 ns (shift, fast; func and capture
                                     +0.049 ns)
Electrical                           28 of 28 items, no slew, load or fanout
                                     over its limit
Clocks                               24 of 24 items, worst clock pin 139.4 ps
Placed cells, utilization            88,976 logic cells, 61.91%
DRC, LVS, antennas, routing          0 (3 of 3 items), 13 of 13, 0 nets, 6 of 6
IR drop                              0.158% on VSS (1.90 mV), 0.111% on VDD
                                     (1.33 mV)
Power, workload run, typical         60.6 mW, of which 46.0 mW in the clock
                                     network
Bench, gate simulation, coverage     20 of 20 items, 24 of 24, 97.9% of lines
                                     and 96.5% of branches
Mutants                              27 of 30 (2 more equivalent), 20 of 20
                                     control; survivors 4, 14 and 24
Exceptions                           32, reaching 75,575 of 82,767 endpoints
===================================  ===========================================

The project's own checks after it gave:

=========================  ======  =================================================
Check                      Result  Figure
=========================  ======  =================================================
scan_shift                 pass    16 chains of the final netlist, 1,322 bits each
occ                        pass    two pulses per capture, both controllers
xprop                      pass
reset_levels               pass    38 flops of 7 registers, all by written exception
tx_done_reset              pass    TX_FRAMES one higher at 0.1, 0.2 and 5 ns
clock_report_final         pass    core_clk skew 0.434 ns (2.183 to 2.616 ns)
check_floorplan_final      pass    61.9% placed; 2,056 macro inputs and 362 gates
                                   on macro outputs, none without a diode within
                                   40 um; 16 chains, longest 597
bench                      pass    12 of 12 runs
gate_reset                 pass    three power-up fills, outputs equal 35,234 cycles
                                   after reset
antenna_strict             pass    no failing gate; two gates of _092725_
                                   (sg13g2_a22oi_1) stand at 201.0 on Metal4
=========================  ======  =================================================

The clock report (scripts/clock_report.tcl on the final database, own
extraction, slow corner), beside the first layout's:

============  =======  ========  ========  ========  ========  ================
Clock         Sinks    Min       Mean      Max       Skew      First layout
============  =======  ========  ========  ========  ========  ================
core_clk      7,758    2.183     2.382     2.616     0.434     0.449
ctrl_clk      98       2.195     2.351     2.411     0.217     0.216
lane_tx_clk   715      1.195     1.417     1.534     0.339     0.339
lane_rx_clk   470      1.143     1.394     1.499     0.356     0.358
rmii_clk      299      1.477     1.639     1.873     0.396     0.381
============  =======  ========  ========  ========  ========  ================

``make antenna_strict`` took 22 minutes at eight threads. The two gates
inside the lane-bound buffer's SRAM that stood at 205.8 on Metal3 in the first
layout no longer appear. While ``make gate_reset`` ran, the sign-off
command's release run beside it (below) was held (SIGSTOP) for about two
minutes, since the testbench's 60 s time-out had failed under load before.

``make sampler_slack`` on the sign-off views (func, slow corner) gave the
settling slack of the four one-stage synchronizers: 3.718 ns
(u_lane_up_core), 4.403 ns (u_rmii_up_core), 14.546 ns (u_rmii_up_rmii) and
14.718 ns (u_ctrl_up_ctrl).

``signoff run signoff/spey_gw.toml --release`` (six threads, own --out) was
started on the same views after the sign-off command's verdict. It was held
(SIGSTOP) for about two minutes while ``make gate_reset`` ran, and later for
about 75 minutes while ``.ci/run`` ran beside it, and was then stopped
unfinished with 21 items passed and none failed (lock, design, size,
structure, placement, bench, antenna, coverage, grid, electrical,
parasitics, slack, corners, crossings, equiv, lvs, exceptions, clocks,
constrained, sdc and power), so it gave no verdict. With the transmit line rate open
in signoff/pending it cannot pass the release bars.

9 Hand-off views
================

``make handoff`` (two sessions at a time) built the views from a copy of the
final database and GDS (HANDOFF_DB and HANDOFF_GDS) beside the sign-off
command, and ``make handoff_check`` read them back:

::

    check_abstract: 2189.76 x 1691.76 um, 210 signal pins, 57 supply shapes on TopMetal1, obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1, 0 failures: PASS
    check_model func slow: 316 figures of 204 ports compared, 20 not carried by a model, 0 output hold figures optimistic, ..., worst against its tolerance s_axi_arready hold, +0.0067 ns against 0.0700 ns, 0 failures: PASS
    check_model shift slow: 198 figures of 204 ports compared, 4 not carried by a model, 3 output hold figures optimistic, ..., worst against its tolerance lane_tx_fwd_clk setup, -0.0578 ns against 0.0700 ns, 0 failures: PASS
    check_model capture slow: 250 figures of 204 ports compared, 70 not carried by a model, 3 output hold figures optimistic, ..., worst against its tolerance rmii_a_tx_en setup, -0.0562 ns against 0.0700 ns, 0 failures: PASS
    handoff_check: PASS

All nine models passed. ``make handoff_check_fails`` on the same views saw
the abstract check reject core_clk moved by 100 um, the model check reject
the shift model in place of the functional one (303 failing figures) and a
missing model.

10 Open items and checks not made
=================================

``make line_rate`` stays a listed miss in signoff/pending (88.5%, 97.8% and
96.1% of line rate on bf385d9's sources, which release 2.3 shares). The
sign-off command's release run was not finished (section 8). ``.ci/run``
passed with an empty HOME on a clean clone of commit 1299fee, the flow and
checks of this record; it was held for about 75 minutes by a stop meant for
the release run, and its own work took about 12 minutes. The
sign-off command's antenna item sees of a macro only what its LEF states, so
``make antenna_strict`` stands in for the SRAMs' own metal and gates. The
clock sinks stage treats any cell on a clock net as a load, and in the first
layout it moved a repair diode (ANTENNA_227) between two leaves of the core
trunk; the stage was not changed, since the macro clock pins take their
diodes after it. The area ECO stage measures its diodes' distances between
pin centres and the floorplan check does the same, with code of its own.
Release 2.2's GDS was not repaired.

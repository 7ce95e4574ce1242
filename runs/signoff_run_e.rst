.. ============================================================================
.. signoff_run_e.rst  Closing sign-off of spey_gw, run E
.. ============================================================================

===============================
Run record: closing sign-off
===============================

1 Run
=====

Closing run E is the closing run of record. Against closing run C
(runs/signoff_run_c.rst) it changes the wire estimates of placement and of the
repair on global routes, shares tie cells, adds a second round to the timing
ECO, and gives the bench a transmit underrun case:

- Placement estimates signal wires at 2.04E-04 pF/um, calibrated on run C's
  extraction (was 3.40E-04), commit 65de96a (runs/utilization.rst, section 7).
- On global routes, slew and capacitance are repaired against the unscaled
  layer values and setup and hold against the values scaled by 0.65, and
  neighbouring tie cells share one tie, commit eb9a7c7 (runs/utilization.rst,
  section 9).
- The ECO runs a second round on its first round's extraction, with a hold
  margin of 0.05 ns and a buffer behind every driver that repair_design leaves
  over the slew limit, commits c480e4f and 7e225e8 (section 5).
- The corners run of the bench forces a transmit underrun on both RMII ports,
  which catches the RMII A flush mutant (runs/mutants.rst, section 6.7).

The stages ran with ``make``, each in a worktree of the commit named, with the
flow's thread counts (8, the detailed router 14, the ECO and its extraction 12):

- synthesis to the tree stage: closing run D's databases (commit 33ecca0,
  runs/utilization.rst, section 8), copied with their dates into an empty build
  folder. Run D built placement and the tree stages with make from run C's
  synthesis, scan, floorplan and power grid outputs, whose inputs have not
  changed since run C;
- global and detailed routing, the extraction and the ECO's first round
  (``make gds netlist``) on commit eb9a7c7, in 3 hours 36 minutes;
- the ECO's second round and the final views (``make gds netlist``) on commit
  7e225e8, in a copy of that build folder;
- ``make signoff`` on commit 9920ace, on the views of the first clock sinks
  stage (commit c6ebac9);
- the clock sinks stage again, its final views and the own checks on commit
  ec286d6, with the sign-off command's parasitics, slack, clocks, electrical
  and routing checks (``signoff run --only``), in a copy of the build folder
  taken before the first clock sinks stage.

The files of the worktrees were dated back before the copied databases
(touch), so that make rebuilt only from the first stage whose inputs changed.
Commit 7e225e8 changes flow/eco.tcl, whose first round runs as before: the
second round's steps are behind ECO_ROUND=2, and the new test of changed pin
connections adds no net in a round that swaps no pins and removes no buffer,
as the first round of run E did (its log: 0 pin swaps, 0 buffers removed).
A first ``make signoff`` on the first round's views was run at low priority
alongside the second round; its figures are in section 4.

2 Layout
========

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
Core, die                              2,169.60 x 1,666.98 um, 2,189.76 x 1,691.76 um
Global routing                         no overflow; 32.3% of the resources used after repair
Detailed routing                       42,919, 9,885, 8,833, 130, 4, 3, 0 violations; antenna rounds ending at 0
ECO, first round                       1,582 cells new or resized (658 hold buffers, 8 electrical buffers), 2,765 nets routed again, 0 violations, 68 clock nets rewired, one open and routed again alone
ECO, second round                      3 cells new or resized (its count), 10 nets routed again, 0 violations
Clock sinks                            one register clock pin moved, two leaf nets routed again
Placed utilization                     61.2% of the core with the macros (floorplan check)
=====================================  ==========================================

3 Results
=========

``make signoff`` on commit 9920ace had not given its verdict when this
record was written. Every check but DRC had ended: parasitics, routing and LVS
failed on the two open clock trunk nets and slack stayed open under its row,
so the run can only end in SIGNOFF FAIL. Its DRC had run for 110 minutes and
is not reported here, nor are the checks that follow it. The table gives every check
of the sign-off command for run C and run E, and for the views of commit
ec286d6, on which only parasitics, slack, clocks, electrical and routing were
run (``signoff run --only`` with an own output folder; a dash is a check not
run there). Every failure of run E's ``make signoff`` outside slack lies on the two
clock trunk nets that the first clock sinks stage left open: the parasitics
check found them partly annotated at every corner, routing found them open
(with three Metal4 minimum-area marks on them), and LVS found each in two
pieces. On the views of ec286d6 those checks pass, and the slack check reads
-0.250 ns on the same single endpoint, with hold at +0.091 ns at the fast
corner in every mode. LVS was not run on those views.

===============  ==================  ==================  ===================
Check            Run C               Run E               Run E, ec286d6
===============  ==================  ==================  ===================
lock             PASS 2/2            PASS 2/2            -
design           PASS 14/14          PASS 14/14          -
bench            PASS 20/20          PASS 20/20          -
coverage         PASS 3/3            PASS 3/3            -
mutants          OPEN 1/2            PASS 2/2            -
gatesim          PASS 24/24          PASS 24/24          -
size             PASS 2/2            PASS 2/2            -
equiv            PASS 6/6            PASS 6/6            -
rtl              PASS 6/6            PASS 6/6            -
structure        PASS 7/7            PASS 7/7            -
crossings        PASS 18/18          PASS 18/18          -
frozen           N/A                 N/A                 -
placement        PASS 3/3            PASS 3/3            -
macros           PASS 19/19          PASS 19/19          -
grid             PASS 7/7            PASS 7/7            -
routing          PASS 6/6            FAIL 4/6            PASS 6/6
antenna          PASS 1/1            PASS 1/1            -
power            PASS 7/7            PASS 7/7            -
ir               PASS 2/2            PASS 2/2            -
drc              PASS 3/3            not ended           -
lvs              PASS 13/13          FAIL 12/13          -
corners          PASS 15/15          PASS 15/15          -
parasitics       PASS 3/3            FAIL 0/3            PASS 3/3
slack            PASS 57/57          OPEN 55/57          OPEN 55/57
clocks           PASS 24/24          PASS 24/24          PASS 24/24
electrical       PASS 28/28          PASS 28/28          PASS 28/28
sdc              PASS 34/34          PASS 34/34          -
constrained      PASS 26/26          PASS 26/26          -
exceptions       PASS 3/3            PASS 3/3            -
rebuilt          N/A                 N/A                 -
levels           N/A                 not ended           -
goals            PASS 3/3            not ended           -
faults           N/A                 not ended           -
record           N/A                 not ended           -
===============  ==================  ==================  ===================

The project's own checks ran on the final views of ec286d6 (the targets of
``make signoff``, one after another, by hand): the floorplan and scan check
passes with 61.2% of the core placed and all 16 chains ending at their
scan_out ports, scan shift passes through all 16 chains of the final
netlist, the clock controller simulations and the four-state simulation pass, and the clock
report fails on the core tree's skew, 0.648 ns against 0.6 ns, with insertion
from 2.070 to 2.717 ns (run C: 0.531 ns). That tree comes from closing run
D's tree stages on the calibrated placement, and why it spreads further than
run C's was not traced; the item stands in signoff/pending under
clock_report. The own checks of the ``make signoff`` on 9920ace run after the sign-off
command and had not started when this record was written.

4 What changed against run C
============================

Run E's figures come from the sign-off command on the views named: those of
commit 9920ace, those of ec286d6 (sign-off command with parasitics, slack,
clocks, electrical and routing, and ``make clock_report_final`` at the slow
corner on the extracted routed database), and those of the first ECO round
(the low-priority ``make signoff``, for the figures of checks not run on
ec286d6; the later stages add three cells and move one clock pin). Run C's
come from runs/signoff_run_c.rst.

===============================  ===============================  ===============================
Figure                           Run C                            Run E
===============================  ===============================  ===============================
Setup, slow, func and capture    +0.799 ns                        -0.247 ns; -0.250 ns on ec286d6
Setup, shift                     +6.939 ns                        +6.957 ns (ec286d6)
Hold, fast (every mode)          +0.061 ns                        +0.091 ns (ec286d6)
Hold, typical                    +0.130 ns                        +0.143 ns (ec286d6)
Hold, slow                       +0.210 ns                        +0.203 ns (ec286d6)
Clock pin slew, typical          137.1 ps                         130.2 ps (ec286d6)
Core insertion and skew          2.671 / 0.531 ns                 2.717 / 0.648 ns (ec286d6)
lane_tx_clk, lane_rx_clk         1.641 / 0.385, 1.513 / 0.341 ns  1.514 / 0.290, 1.494 / 0.323 ns
Placed cells, utilization        91,638, 63.5%                    85,652, 61.2% (first round)
Power (typical, workload)        59.3 mW                          59.6 mW (first round)
Static IR drop, worst rail       0.124%                           0.121% (first round)
Signal wire length               6.78 m                           6.59 m (first round)
===============================  ===============================  ===============================

5 ECO rounds and the clock sinks
================================

The first ECO round read +0.192 ns of setup in func and capture at the slow
corner before its repair and -0.036 ns of hold. It repaired setup on its worst
endpoint to +0.067 ns on its estimate and hold with 658 buffers. Once those were
routed and extracted, its read-back gave -0.103 ns of setup on one endpoint
(u_frer.phase to u_frer.u_cam.match[9], through an a221oi_1 driving 0.067 pF
at 1.36 ns of slew) and +0.091 ns of hold at the fast corner. A first ``make
signoff`` on the views of that round, run at low priority beside the second
round, read the same setup figure, two pins at 2.54 ns of slew against 2.51
(_062467_, a nand4_1 that drives one nor4_1 170 um away), and 255 ps of
clock slew at the typical corner on u_rmii_a.u_tx_done_sync.src_toggle,
against 150 ps. Its other checks passed, DRC among them (3 of 3 items).

repair_design does not repair the nand4_1's net, and the kit has no nand4
of higher drive, so the second round buffers every driver that repair_design
leaves over the slew limit. A first version of the round was stopped in its
detailed routing: its setup repair had swapped the inputs of two cells, and
pin swaps move no cell, so the swapped nets would have kept their old wires.
Commit 7e225e8 routes every net whose pin connection changed.

The second round then buffered the nand4_1, and repair_design put a fanout
buffer on the match[9] path (fanout37565, for a buffer driving nine loads).
Setup repair upsized two cells and swapped the inputs of two, to +0.177 ns on
its estimate. Routed and extracted, the round read back -0.250 ns on the same
endpoint and +0.091 ns of hold at the fast corner, with no slew, load or
fanout miss. On that path an a221oi_1, of which the kit has no stronger
drive, drives 0.068 pF over about 235 um at 1.37 ns of slew (1.09 ns of
delay), and the fanout buffer added 0.46 ns. The ECO times the nets that it
changes on placement estimates until they are routed, and on this path those
read 0.43 ns short. The endpoint stands under spey_gw:slack in
signoff/pending.

The clock tree had put the RMII A register on a leaf whose buffer lies
1,271 um away, among six registers of the RMII B receive FIFO. The new clock
sinks stage moves it to the nearest leaf of the same level of the rmii_clk
tree, 234 um away, and routes both leaf nets again. The same stage leaves
the two ctrl_clk synchronizer stages of u_core_down_ctrl (559 and 573 um from
their leaf) where they are, since no leaf of their level lies within 400 um.

The first version of the stage (commit c6ebac9) left clock_trunk_net_1 and
net33328 open after its incremental route, as the ECO's rounds had each
time. A ``make signoff`` on its views (commit 9920ace) failed the parasitics
check on those two nets at every corner, and passed the clocks check (24 of
24) and the electrical check (28 of 28) with the register moved. Commit
ec286d6 routes every open clock net of the stage again alone, with the ECO's
procedures, now in flow/wire_procs.tcl, and that version made the final
views of section 3.

6 Not checked
=============

- The clock sinks stage was first run on the first ECO round's database in a
  scratch folder, where its detailed route ended with no violation but the
  run stopped at writing the router's report, because the scratch folder had
  no reports directory. The stage now creates it.
- The tree builder's clustering, which put the RMII A register on a far leaf,
  was not traced; the stage mends its result after routing.
- The copy of the second round's database that the clock sinks stage read
  was taken after the round's repair step, while its extraction and
  read-back check ran in the second round's own build folder, which ended
  with the figures of section 5.
- No third ECO round was run for the match[9] endpoint, for lack of time in
  this session.
- Density is not checked at block level.

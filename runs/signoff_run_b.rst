.. ============================================================================
.. signoff_run_b.rst  Closing runs A and B of spey_gw
.. ============================================================================

===============================
Run record: closing sign-off
===============================

1 Runs
======

Two flow runs followed the changes made after closing run 0
(runs/signoff_run_0.rst). Both ran ``make signoff`` in a fresh clone with an
empty build folder at six flow threads (FLOW_THREADS=6, 14 for the detailed
router).

Trial run A started on commit b570acf: the three RTL changes of
runs/rtl_timing.rst (section 5), the matched clock wire values
(runs/parasitics.rst, section 5), the ctrl delay cells on the mux's functional
input and setup repair without gate cloning after the tree. Placement repair
ended at -0.687 ns (the flow's figure, ideal clocks), against -4.52 ns before
the synthesis and RTL changes, and the tree stage left the core sinks between
2.186 and 2.631 ns. The balance stage on global routes then added 228 buffers
(runs/clock_tree.rst, section 12), and the run was stopped in global routing.
It went on from the tree stage in the same folder with commits da4ef5d and
33aef6c (ctrl chain finished with buffers, balance on placement estimates),
which change no file that an earlier stage reads, through detailed routing
(0 violations) and into the sign-off command. The command was stopped in the
gate-level simulation, after its timing, clock and electrical checks, to free
the machine for run B. Section 4 gives its figures.

Closing run B started on commit e5b6c2e, which adds the egress gate
correction (runs/mutants.rst, section 6.2) to run A's scripts. Run A's report
showed that the tree builder had again copied the RMII clock mux, so run B was
stopped in global routing and went on from the tree stage with commit 563cfe9
(a root buffer behind each clock mux), which changes only flow/cts.tcl. After
detailed routing it went on with the timing ECO of commit 2c2d251
(runs/eco.rst, section 6), which joined the sign-off path while the run was
routing and changes no file that an earlier stage reads. A clean run of
2c2d251 gives the same databases at the same thread counts. Before the
sign-off command started, signoff/pending and one crossing entry of
signoff/spey_gw.toml were brought up to date (commits fbeed02 and de261ed,
section 5), so the command and the project's own checks ran on the files of
de261ed.

The routed database was also finished without the ECO (FINISH_FROM=8_route)
in a copy of the build folder, and the sign-off command ran on those views as
well (run B0 below). It shows what the ECO changed, and stood by in case the
ECO stage failed. It was stopped in its DRC, after its timing, clock,
electrical, LVS, IR and gate-level checks had reported, once run B's own
command was past its timing checks.

2 Layout
========

The table gives the layout figures of run B, from the flow's reports and the
sign-off command.

==================================  ==========================================
Figure                              Value
==================================  ==========================================
Core, die                           2,169.60 x 1,666.98 um, 2,189.76 x 1,691.76 um
Scan chains                         16: 12 core of 600 and one of 588, two lane of 583, one slow of 382
Global routing                      no overflow
Detailed routing                    42,945, 9,947, 8,934, 140, 0 violations; antenna round 1,184, 145, 103, 0
ECO                                 169 cells new or resized, 334 nets routed again, 0 violations, 11 clock nets rewired and connected
Placed cells                        88,660 without fill: 8 macros, 189 antenna diodes
Cell area, placed utilization       1,451,950 um2 of standard cells; 62.3% of the core with the macros
Wire length (sign-off)              6,727,128 um, 668,476 vias
==================================  ==========================================

3 Results
=========

The table gives every check of the sign-off command for run B, with closing
run 0 beside it.

=============  ================  ================
Check          Run 0             Run B
=============  ================  ================
lock           PASS 2/2          PASS 2/2
design         PASS 14/14        PASS 14/14
bench          PASS 20/20        PASS 20/20
coverage       PASS 3/3          PASS 3/3
mutants        OPEN 1/2          OPEN 1/2
gatesim        PASS 24/24        PASS 24/24
size           PASS 2/2          PASS 2/2
equiv          PASS 6/6          PASS 6/6
rtl            PASS 6/6          PASS 6/6
structure      PASS 7/7          PASS 7/7
crossings      FAIL 17/18        PASS 18/18
frozen         N/A               N/A
placement      PASS 3/3          PASS 3/3
macros         PASS 19/19        PASS 19/19
grid           PASS 7/7          PASS 7/7
routing        PASS 6/6          PASS 6/6
antenna        PASS 1/1          PASS 1/1
power          PASS 7/7          PASS 7/7
ir             PASS 2/2          PASS 2/2
drc            PASS 3/3          PASS 3/3
lvs            PASS 13/13        PASS 13/13
corners        PASS 15/15        PASS 15/15
parasitics     PASS 3/3          PASS 3/3
slack          OPEN 45/57        OPEN 48/57
clocks         OPEN 18/24        OPEN 21/24
electrical     OPEN 19/28        PASS 28/28
sdc            PASS 34/34        PASS 34/34
constrained    PASS 26/26        PASS 26/26
exceptions     PASS 3/3          PASS 3/3
rebuilt        N/A               N/A
levels         N/A               N/A
goals          PASS 3/3          PASS 3/3
faults         N/A               N/A
record         N/A               N/A
=============  ================  ================

The verdict was SIGNOFF OPEN: 26 checks passed, and slack (hold alone),
clocks (typical-corner pin slew alone) and mutants failed, each under its
row of signoff/pending. Five had nothing to judge. The command took 87
minutes beside the hand-off build, most of it in the DRC with the kit's extra
rules. The project's own checks of the same run gave: scan shift through all
16 chains of the final netlist (1,328 bits each), both clock controller
simulations and the four-state simulation pass, the clock report on the
extracted routed database passes (core 2.666 ns, skew 0.514 ns), and the
floorplan and scan check fails on one item, 62.3% of the core placed against
its window of 50 to 62%.

The table gives the figures of the classes that failed in closing run 0, for
run 0, trial run A, run B0 (the routed database without the ECO) and run B.

===============================  =====================  =====================  =====================  =====================
Figure                           Run 0                  Trial run A            Run B0 (no ECO)        Run B
===============================  =====================  =====================  =====================  =====================
Setup, slow, func and capture    -1.96 ns, 248 ends     +0.161 ns              +0.837 ns              +0.837 ns
Setup at an output, func         -0.92 ns               met                    met                    met
Hold, func, slow                 -0.241 ns, 22 ends     -0.222 ns, 4 ends      -0.162 ns, 29 ends     -0.059 ns, 3 ends
Hold, func, fast                 -0.125 ns, 34 ends     -0.129 ns, 9 ends      -0.108 ns, 63 ends     -0.082 ns, 17 ends
Hold, shift, fast                -0.101 ns              -0.140 ns, 25 ends     -0.302 ns, 75 ends     -0.312 ns, 29 ends
Fanout                           55 on one mux copy     52 on one mux copy     met                    met
Clock pin slew, typical          730 ps, 49 pins        786 ps, 49 pins        153.4 ps, 15 pins      153.4 ps, 15 pins
scan_clk port register skew      2.59 ns (capture)      met                    met                    met
Core insertion and skew          3.380 / 0.566 ns       2.712 / 0.621 ns       -                      2.666 / 0.514 ns
ctrl_clk mean against core mean  1.07 ns later          0.016 ns later         -                      0.007 ns earlier
Placed utilization               62.3%                  61.8%                  -                      62.3%
Crossings                        fail, stale entry      not recorded           fail, missing entry    pass 18 of 18
===============================  =====================  =====================  =====================  =====================

4 What misses and why
=====================

Hold. Run B misses hold on SRAM data pins alone. In shift, 29 endpoints at
the fast corner miss by up to 0.312 ns, from u_regs.request_wdata into the
egress gate lists' data pins (u_egress_a.u_gate.u_list.u_macro/A_DIN[8] the
worst). With the ctrl delay cells on the mux's functional input, scan_clk
reaches the ctrl registers in shift about 1.4 ns before the core tree that
clocks the lists. Both the shift-mode hold repair of the flow and the ECO
estimated these pins as met (+0.05 ns in the ECO's shift scenes), so the
cause lies in how those sessions time the shift mode, which was not analysed.
In func and capture 3 endpoints at the slow corner and 17 at the fast one
miss by 0.059 to 0.082 ns, from u_frer.table_data_hi into the stream table's
data pins. There the ECO repaired 185 endpoints with a 0.05 ns margin, which
the routed hold buffers used up (runs/eco.rst, section 7). Before the ECO
(run B0) hold missed by 0.162 ns in func on 29 endpoints.

Clocks. The clock pin slew at the typical corner is 153.4 ps on 15 registers
against 150 ps, the worst u_conv.u_eth_to_lane_b.stamp[11]. Each group sits
behind one sg13g2_slgcp_1, the kit's only drive for a clock gate, and the
copies of at most 5 registers within 80 um are at the edge of what that
drive holds. Trial run A had no such pin over the limit. Port register skew
passes in every mode, which the ctrl delay cells' move brought about (2.59 ns
in capture before), and the RMII mux copy is gone.

Utilization. 62.3% of the core is placed after routing, against the 62%
window of the floorplan check. The repair on global routes reads setup about
3 ns worse than the extraction does (-2.77 ns before repair against +0.48 ns
on the routed database), and it inserted 986 buffers and upsized 2,239 cells,
against 295 and 786 in run A, which placed 61.8%.

Mutants. 25 of 30 are caught with one more proved equivalent (83.3%, bar
85%), and 18 of 20 in control logic. The five survivors change no output at
the ports under the specification (runs/mutants.rst, section 6).

5 Configuration changes before the run
======================================

The routed views of run B0 showed two stale items of the configuration. The
electrical check passed, and its pending row had to go, since a row under
which nothing fails fails itself. The crossings check found RMII A's Gray
write pointer top bit under the binary count's name
(u_rmii_a.u_tx_fifo.wr_binary[2]), which synthesis keeps as one flop for both.
The netlist of closing run 0 had kept the Gray name, so the entry for that bit
had been removed then. It is back as an entry of its own, and ``signoff run
--only crossings`` on run B0's views passed 18 of 18 items with it.

6 Not checked
=============

Run A's sign-off command was stopped before its DRC, LVS, mutants and gate
simulation, and its own checks did not run except the clock report and the
floorplan check, which were run on its final database afterwards. Run B's
hold misses in shift were not traced to the session that estimates them as
met. Density is not checked at block level. The hand-off views were built
again from run B's final database (runs/handoff.rst gives the earlier build).

.. ============================================================================
.. signoff_run_c.rst  Closing sign-off of spey_gw, run C
.. ============================================================================

===============================
Run record: closing sign-off
===============================

1 Run
=====

Closing run C ran ``make`` stage by stage in an empty build folder on a new
machine, on the committed files, and ended with ``make signoff``. It changes
three things against closing run B (runs/signoff_run_b.rst), each at the
cause that run B's record gave:

- Clock pin slew. Clock gate copies drive groups of at most five registers
  within a half perimeter of 60 um (80 um in run B), commit e345927
  (runs/clock_tree.rst, section 13).
- Hold after the timing ECO. The ECO times the nets that it changes with each
  corner's wire capacitance, at a value calibrated on this run's routed
  database against its extraction, repairs hold with a 0.15 ns margin (0.05 ns
  in run B), and routes a clock net that the router rewired into an antenna
  violation again on its own (runs/eco.rst, section 8).
- The ECO and its extraction run at 12 threads (6 in run B).

The stages ran in this order, each with ``make``:

- synthesis to detailed placement (``make place``) and the tree stages
  (``make cts``) on commit 489d991 with e345927, which changes only the clock
  gate span;
- global and detailed routing (``make route``);
- the extraction of the routed database, the calibration of section 5, and the
  ECO (``make eco``) on commit c2f1af1;
- ``make signoff`` on commit 66b8837.

The commits between e345927 and c2f1af1 change only the ECO stage's files,
diagnostic scripts and records, which no earlier stage reads. The commits
after c2f1af1 change records, signoff/pending and two comments of the ECO
section of flow/config.tcl. Make rewrote the ECO's settings file for those
comments, and its date was set back by hand to before the routed extraction
(touch), so that a comment did not run the ECO again; the file differs from
the one the ECO read in those comment lines alone (diff of the section at
c2f1af1 against the rewritten file). A first ``make signoff`` on fda7aaa was stopped after its timing and clock
checks, which passed with nothing failing under the slack and clocks rows of
signoff/pending; the command fails a row under which nothing fails, so the
rows were removed (commit 66b8837) and ``make signoff`` ran again on the same
databases.

The flow ran at 8 threads, the detailed router at 14 and the ECO at 12.
Times: synthesis to placement 15 minutes, the tree stages 17, global and
detailed routing 112, the ECO 56 with its extraction and read-back, and ``make signoff`` 95 (the
sign-off command, with its DRC the longest part, and the own checks).

2 Layout
========

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
Core, die                              2,169.60 x 1,666.98 um, 2,189.76 x 1,691.76 um
Clock gate copies                      438 gates, 2,828 copies (2,257 at a span of 80 um on the same placement)
Global routing                         no overflow; 33.4% of the resources used
Detailed routing                       43,125, 10,061, 8,857, 178, 6, 5, 0 violations; antenna rounds of 40 and 1 nets
ECO                                    2,053 cells new or resized (585 hold buffers), 3,642 nets routed again, 0 violations, 98 clock nets rewired, one open and routed again alone
Placed utilization                     63.5% of the core with the macros (floorplan check)
=====================================  ==========================================

3 Results
=========

The verdict was SIGNOFF OPEN: 28 checks passed and mutants, under its
row of signoff/pending, stayed open; five had nothing to judge. The table
gives every check of the sign-off command for run B and run C.

===============  ==================  ==================
Check            Run B               Run C
===============  ==================  ==================
lock             PASS 2/2            PASS 2/2
design           PASS 14/14          PASS 14/14
bench            PASS 20/20          PASS 20/20
coverage         PASS 3/3            PASS 3/3
mutants          OPEN 1/2            OPEN 1/2
gatesim          PASS 24/24          PASS 24/24
size             PASS 2/2            PASS 2/2
equiv            PASS 6/6            PASS 6/6
rtl              PASS 6/6            PASS 6/6
structure        PASS 7/7            PASS 7/7
crossings        PASS 18/18          PASS 18/18
frozen           N/A                 N/A
placement        PASS 3/3            PASS 3/3
macros           PASS 19/19          PASS 19/19
grid             PASS 7/7            PASS 7/7
routing          PASS 6/6            PASS 6/6
antenna          PASS 1/1            PASS 1/1
power            PASS 7/7            PASS 7/7
ir               PASS 2/2            PASS 2/2
drc              PASS 3/3            PASS 3/3
lvs              PASS 13/13          PASS 13/13
corners          PASS 15/15          PASS 15/15
parasitics       PASS 3/3            PASS 3/3
slack            OPEN 48/57          PASS 57/57
clocks           OPEN 21/24          PASS 24/24
electrical       PASS 28/28          PASS 28/28
sdc              PASS 34/34          PASS 34/34
constrained      PASS 26/26          PASS 26/26
exceptions       PASS 3/3            PASS 3/3
rebuilt          N/A                 N/A
levels           N/A                 N/A
goals            PASS 3/3            PASS 3/3
faults           N/A                 N/A
record           N/A                 N/A
===============  ==================  ==================

The project's own checks of the same ``make signoff``: scan shift through all
16 chains of the final netlist (1,328 bits each), both clock controller
simulations and the four-state simulation pass, the clock report on the
extracted routed database passes (section 4), and the floorplan and scan
check fails on one item, 63.5% of the core placed against its window of 50
to 62% (signoff/pending). ``make signoff`` therefore ended with an error, as
it must while an own check fails.

4 What changed against run B
============================

Run C's figures come from its sign-off command and ``make
clock_report_final`` (slow corner, extracted routed database), run B's from
runs/signoff_run_b.rst. The lane trees' skews rose (0.385 and 0.341 ns)
and stay within the 0.5 ns target.

===============================  ===============================  ===============================
Figure                           Run B                            Run C
===============================  ===============================  ===============================
Setup, slow, func and capture    +0.837 ns                        +0.799 ns
Setup, shift                     +6.979 ns                        +6.939 ns
Hold, fast (every mode)          -0.312 ns (shift)                +0.061 ns
Hold, typical                    -0.284 ns (shift)                +0.130 ns
Hold, slow                       -0.185 ns (shift)                +0.210 ns
Clock pin slew, typical          153.4 ps, 15 pins                137.1 ps, none over
Core insertion and skew          2.666 / 0.514 ns                 2.671 / 0.531 ns
lane_tx_clk, lane_rx_clk         1.474 / 0.218, 1.459 / 0.177 ns  1.641 / 0.385, 1.513 / 0.341 ns
ctrl_clk mean against core mean  0.007 ns earlier                 0.069 ns later
Placed cells, utilization        88,660, 62.3%                    91,638, 63.5%
Power (typical, workload)        54.6 mW                          59.3 mW
Static IR drop VDD / VSS         0.11% / 0.12%                    0.115% / 0.124%
===============================  ===============================  ===============================

Hold. The ECO's stage report gives, before its repair, -0.119 ns in func
and capture at the slow corner and -0.179 ns in shift at the fast corner on
this run's routed database; after it, +0.210, +0.130 and +0.061 ns at the
slow, typical and fast corners in every mode, read in a fresh session on the
new extraction. The sign-off command read the same figures to the
picosecond (+0.061 ns at the fast corner, +0.130 ns typical, +0.210 ns slow,
in every mode), so no endpoint misses hold. Setup in func at the slow corner
is +0.474 ns in the stage's report and +0.799 ns in the sign-off command's,
the same kind of gap as in run B (+0.482 against +0.837 ns), which was not
looked up.

Clock pin slew. The typical-corner clock pin slew is 137.1 ps at worst
(u_conv.u_framer_a.stamp[30]), with no pin of 9,354 over 150 ps, against
153.4 ps on 15 pins in run B; the clocks check passes 24 of 24 items. Port
register skew passes in every mode (0.999 ns at worst, the sign-off figure
port_skew_ns).

Utilization. 63.5% of the core is placed after routing, against the
floorplan check's window of 50 to 62% (62.3% in run B). On the same placement
the 60 um span makes 571 more gate copies than 80 um would (scripts in
section 6), 17,600 um2 or 0.49% of the core at 30.8 um2 each, and the ECO
inserted 585 hold buffers and changed 2,053 cells in all, where run B's changed
169. The repair on global
routes, which reads the core clock tree 0.71 ns late on average
(runs/parasitics.rst, section 6), inserted 986 buffers for slew, load and
wire length and 1,051 for setup, and upsized 2,232 cells (run B's record gives
986 buffers and 2,239 upsized cells for the same repair).

Mutants. The RTL and the bench are those of run B, so the draw and its
verdict are the same: 25 of 30 caught with one proved equivalent (83.3%, bar
85%), 18 of 20 in control logic (runs/mutants.rst, section 6).

5 Calibration of the ECO's estimate
===================================

The routed database was extracted at the three corners before the ECO, and
scripts/estimate_hold_paths.tcl compared the flow's placement estimate with
that extraction on the worst hold paths at the fast corner in shift and func
(runs/eco.rst, section 8.1). The ECO then took 2.04E-04 pF/um at the slow
corner for the nets that it changes (1.60E-04 at the fast corner), the lowest
value tried.

6 Not checked
=============

- The gate copy counts at a span of 80 um come from the flow's own grouping
  procedure run on this run's placed database in a scratch session, not from
  a flow run.
- The remaining 10% by which the estimate exceeds the extraction on hold paths
  (runs/eco.rst, section 8.1) was not traced.
- Density is not checked at block level.

.. ============================================================================
.. signoff.rst  Closing sign-off of spey_gw, runs F and G, and the release run
.. ============================================================================

===============================
Run record: closing sign-off
===============================

1 Runs
======

Closing run F adds two stages to closing run E (runs/signoff_run_e.rst):

- the clock sinks stage moves the clock pin of the clock gate copy
  _114401__clone_22 to another leaf and buffers the rmii_clk port at its pin,
  commit d78a1de (runs/clock_tree.rst, section 14; runs/handoff.rst,
  section 5);
- a third ECO round on the clock sinks stage's extraction buffers every logic
  gate over 0.8 ns of output slew on a path within the setup margin, and the
  final views come from its database, commit 9c45654 (runs/eco.rst,
  section 9).

Run F ran in a worktree of commit f74bb11 holding the content of those two
commits, with the spey_gw:slack row taken out of signoff/pending, in a copy
of run E's build folder taken after the second ECO round: make rebuilt the
clock sinks stage, the third round and the final views, and then ran
``make handoff``, ``make handoff_check`` and ``make signoff``. The machine was
shut down while that ``make signoff`` ran, and its build folder was lost with
it.

Closing run G is ``make signoff`` from an empty build folder, on commit
d78a1de with the same signoff/pending, at the flow's thread counts (8, the
detailed router 14, the ECO and its extraction 12). It rebuilds every stage,
from synthesis on, from committed files.

2 Results of run F
==================

The third round's read-back on run F's views (runs/eco.rst, section 9):
setup +0.181 ns in func and capture at the slow corner and +6.957 ns in
shift; hold +0.091 ns in func at the fast corner, +0.064 ns in shift and
capture, +0.143 ns at the typical corner and +0.203 ns at the slow one, and
no clock net left open.

``make handoff_check`` passed on run F's views, all nine models and the
abstract, and ``make handoff_check_fails`` rejected its three bad inputs
(runs/handoff.rst, section 5).

The sign-off command of run F's ``make signoff`` had printed these checks when
the machine was shut down; none of them failed:

===============  ==================
Check            Run F
===============  ==================
lock             PASS
design           PASS
size             PASS
bench            PASS 20/20
coverage         PASS
placement        PASS
structure        PASS
antenna          PASS
grid             PASS
equiv            PASS
parasitics       PASS
electrical       PASS
slack            PASS 57/57
corners          PASS
exceptions       PASS
constrained      PASS
clocks           PASS 24/24
sdc              PASS
macros           PASS
crossings        PASS 18/18
routing          PASS 6/6
frozen           N/A
rebuilt          N/A
===============  ==================

DRC, LVS, power, ir, gatesim, mutants, rtl, levels, goals, faults and record
had not ended, and the project's own checks (scan shift, clock controller,
four-state, clock report and floorplan check on the final views) had not
started. Item counts other than those shown were not written down before the
report was lost.

3 Results of run G
==================

``make signoff`` on commit d78a1de, with the spey_gw:slack row taken out of
signoff/pending, ran from an empty build folder (build linked to a folder
under /var/cache) from 09:12 to 12:13, 3 hours 1 minute on this machine: the
flow from synthesis to GDS in 2 hours 10 minutes, the sign-off command in
46 minutes, then the project's own checks. Every stage gave run F's figures:
the clock sinks stage moved 2 pins and routed 6 nets again with 0 violations,
and the third ECO round buffered _108280_ (1.373 ns of slew) as eco_path_0
and read back the same setup and hold as in run F (build log eco3_check.log).

signoff/pending in that worktree still held the project's own rows
clock_report and handoff_check, which the sign-off command does not judge;
both checks then passed on run G's views and the rows were removed, so the
committed signoff/pending is empty.

The sign-off command ended in::

    SIGNOFF PASS spey_gw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

===============  ==================  ==================
Check            Run E               Run G
===============  ==================  ==================
lock             PASS 2/2            PASS 2/2
design           PASS 14/14          PASS 14/14
bench            PASS 20/20          PASS 20/20
coverage         PASS 3/3            PASS 3/3
mutants          PASS 2/2            PASS 2/2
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
routing          FAIL 4/6            PASS 6/6
antenna          PASS 1/1            PASS 1/1
power            PASS 7/7            PASS 7/7
ir               PASS 2/2            PASS 2/2
drc              not ended           PASS 3/3
lvs              FAIL 12/13          PASS 13/13
corners          PASS 15/15          PASS 15/15
parasitics       FAIL 0/3            PASS 3/3
slack            OPEN 55/57          PASS 57/57
clocks           PASS 24/24          PASS 24/24
electrical       PASS 28/28          PASS 28/28
sdc              PASS 34/34          PASS 34/34
constrained      PASS 26/26          PASS 26/26
exceptions       PASS 3/3            PASS 3/3
rebuilt          N/A                 N/A
levels           not ended           N/A
goals            not ended           PASS 3/3
faults           not ended           N/A
record           not ended           N/A
===============  ==================  ==================

Run E's column is its ``make signoff`` on commit 9920ace
(runs/signoff_run_e.rst). The command notes that the SRAM macros are black
boxes to DRC and LVS (the kit's) and that density was not checked.

The project's own checks after the command all passed (make signoff's exit
status 0): scan shift through all 16 chains of the final netlist (13 core
chains, 12 of 600 flops and one of 588, 2 lane chains of 583, one slow chain
of 382), both clock controllers with exactly two pulses per capture (8.333
and 10.000 ns), the four-state simulation, the clock report on the extracted
routed database, and the floorplan and scan check with 61.2% of the core
placed. The clock report at the slow corner (ns):

===========  ======  =====  =====  =====  =====
Clock        Sinks   Min    Mean   Max    Skew
===========  ======  =====  =====  =====  =====
core_clk     7,795   2.069  2.312  2.651  0.582
lane_tx_clk  699     1.224  1.389  1.514  0.290
lane_rx_clk  470     1.171  1.397  1.494  0.323
ctrl_clk     92      2.155  2.353  2.406  0.252
rmii_clk     290     1.486  1.661  1.942  0.456
===========  ======  =====  =====  =====  =====

Core insertion (2.651 against 3.0 ns) and skew (0.582 against 0.6 ns) and
both lane clocks (2.7 and 0.5 ns) meet their targets. The ctrl clock's mean
lies 41 ps after the core mean.

4 Figures against run E
=======================

Run G's figures come from its sign-off command (report.json, runs/signoff.csv
from ``--record``); run E's from runs/signoff_run_e.rst.

===============================  ===============================  ===============================
Figure                           Run E                            Run G
===============================  ===============================  ===============================
Setup, slow, func and capture    -0.247 ns; -0.250 ns on ec286d6  +0.181 ns
Setup, shift                     +6.957 ns (ec286d6)              +6.957 ns
Hold, fast, func                 +0.091 ns (ec286d6)              +0.091 ns
Hold, fast, shift and capture    +0.091 ns (ec286d6)              +0.064 ns
Hold, typical                    +0.143 ns (ec286d6)              +0.143 ns
Hold, slow                       +0.203 ns (ec286d6)              +0.203 ns
Clock pin slew, typical          130.2 ps (ec286d6)               130.2 ps
Core insertion and skew          2.717 / 0.648 ns (ec286d6)       2.651 / 0.582 ns
Placed cells, utilization        85,652, 61.2% (first round)      85,656, 61.2%
Power (typical, workload)        59.6 mW (first round)            59.6 mW
Static IR drop, worst rail       0.121% (first round)             0.121% (1.45 mV)
Signal wire length               6.59 m (first round)             6.58 m
DRC violations                   0 (first round)                  0
Mutants caught                   26 of 30, 18 of 20 control       27 of 30, 18 of 20 control
Line and branch coverage         97.4%, 95.7%                     97.7%, 96.0%
===============================  ===============================  ===============================

Run G's mutation check caught 27 of 30 with one proved equivalent and one set
aside by rule. The RTL and bench did not change between runs E and G, and why
the mutant count and coverage differ from run E's figures was not traced.

5 Release run
=============

The release run is ``make signoff`` on commit 704bd65, release 1.0, in a
fresh clone of main with build linked to an empty folder under /var/cache,
at the flow's thread counts. Against run G's commit d78a1de it carries the
narrowed register exceptions (commit 07fa284, runs/constraints.rst,
section 9), the configuration hold checks in ``make bench``, the layout
picture script and the release documents; the RTL, the sign-off bench and
the flow stages are run G's. It ran from 20:53 to 00:05, 3 hours 12 minutes:
the flow from synthesis to GDS in 2 hours 15 minutes, the sign-off command in
55 minutes, then the project's own checks. The flow repeated run G: the third
ECO round's read-back gave +0.181 ns of setup in func and capture at the slow
corner and +0.064 ns of hold in shift and capture at the fast corner, and the
clock sinks stage and the third round made the same changes (build log
eco3_check.log).

The sign-off command ended in::

    SIGNOFF PASS spey_gw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check gave run G's item counts:

===============  ==================  ==================
Check            Run G               Release run
===============  ==================  ==================
lock             PASS 2/2            PASS 2/2
design           PASS 14/14          PASS 14/14
bench            PASS 20/20          PASS 20/20
coverage         PASS 3/3            PASS 3/3
mutants          PASS 2/2            PASS 2/2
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
slack            PASS 57/57          PASS 57/57
clocks           PASS 24/24          PASS 24/24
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

Of the 20 recorded figures (runs/signoff.csv, written by this run's
``--record``), only excepted_endpoints moved, from 88,526 to 77,726, by the
narrowed exceptions; the slack, power, area, wire length, cell and bench
figures are run G's. The mutation check caught 26 of 30 with one proved
equivalent (86.7% against 85%) and 18 of 20 in control logic (90%); run G had
caught 27 of 30 with one set aside. The survivors are 4, 14, 16 and 24 over
every module and 109 and 110 in control logic, those of runs/mutants.rst,
section 6.7. RTL and bench did not change between the two runs. The
``--release`` run below set mutant 16 aside and caught 27 of 30; run G's
mutants.csv was lost with its machine, so whether run G did the same was not
read.

Figures of the run, from its report.json:

===================================  ==========================================
Figure                               Release run
===================================  ==========================================
Setup, slow, func and capture        +0.181 ns
Setup, shift                         +6.957 ns
Hold, fast, shift and capture        +0.064 ns; func +0.091 ns
Hold, typical and slow               +0.143 ns and +0.203 ns
Clock pin slew, typical              130.2 ps, 0 of 9,354 pins over 150 ps
Port register skew, worst            0.940 ns of 1.2 ns, scan_clk in shift, slow
Placed cells, logic cells            85,656 and 62,807
Cells after synthesis                68,628
Utilization, placed                  61.2%
Power, typical, workload             59.6 mW (clock 44.9 mW)
Static IR drop                       VDD 0.121% (1.45 mV), VSS 0.100% (1.19 mV)
Signal wire length                   6.58 m on Metal1 to Metal5, none above
DRC, LVS                             0 violations; 226,007 instances, 86,006 nets
                                     and 212 ports compared
Timed and excepted endpoints         82,264 and 77,726, 32 exceptions
Line and branch coverage             97.7%, 96.0%
===================================  ==========================================

The project's own checks after the command each printed their pass line, and
none printed FAIL; the exit status of the whole ``make signoff`` was not kept,
as it ran in the background without it. Scan shift passed through all 16
chains of the final netlist (1,328 bits each: 12 core chains of 600 flops and
one of 588, 2 lane chains of 583, one slow chain of 382), both clock
controllers gave exactly two pulses per capture (8.333 and 10.000 ns), the
four-state simulation passed, the floorplan and scan check passed with 61.2%
of the core placed, and the project's bench passed 12 of 12 runs with the
configuration hold checks. The clock report at the slow corner (ns), equal to
run G's:

===========  ======  =====  =====  =====  =====
Clock        Sinks   Min    Mean   Max    Skew
===========  ======  =====  =====  =====  =====
core_clk     7,795   2.069  2.312  2.651  0.582
lane_tx_clk  699     1.224  1.389  1.514  0.290
lane_rx_clk  470     1.171  1.397  1.494  0.323
ctrl_clk     92      2.155  2.353  2.406  0.252
rmii_clk     290     1.486  1.661  1.942  0.456
===========  ======  =====  =====  =====  =====

Beside the sign-off command, ``make handoff`` built the views from the final
database (31 minutes, two sessions at a time), and ``make handoff_check``
and ``make handoff_check_fails`` passed on them (runs/handoff.rst,
section 6).

After ``make signoff``, ``signoff run signoff/spey_gw.toml --release`` ran on
the same views with its own output folder, so that the record check compares
the figures with runs/signoff.csv as the run had written it:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS spey_gw: 30 passed; not applicable: frozen, rebuilt, levels, faults

It ran from 00:05 to 00:38. The record check compared all 20 recorded
figures with runs/signoff.csv and found each within its 2%. Every other check
gave the item counts of the table above, with two differences in what was
run. Its DRC ran 590 of the kit's rules: the command notes that the kit's
extra rules are not run in a release of over 10,000 cells, so the extra rules
stand on the make signoff run's DRC, which ran 862 rules with 0 violations.
Its mutation check drew the same mutants and set mutant 16 (vc_head never
reset) aside, drawing mutant 31 in its place, which the timestamps run
caught: 27 of 30 (90%), as in run G. Why the command set mutant 16 aside in
this run and counted it a survivor in the make signoff run was not traced.


After both runs, ``make picture`` and ``make integration_figures`` ran in
the release run's clone on its final database; the picture came out byte for
byte as committed, and the figures that doc/integration.rst cites are:

.. code-block:: text

   figures die 2189.76 x 1691.76 um
   figures pins core_clk             1 ports  north Metal2      59.52 to     59.52 um
   figures pins core_rst_n           1 ports  north Metal2     129.60 to    129.60 um
   figures pins ctrl_axi           117 ports  north Metal2    1034.88 to   1334.40 um
   figures pins lane_tx_clk          1 ports  west  Metal3     783.72 to    783.72 um
   figures pins lane                38 ports  west  Metal3     829.92 to    861.00 um
   figures pins lane_tx_fwd_clk      1 ports  west  Metal3    1277.64 to   1277.64 um
   figures pins rmii                16 ports  east  Metal3     839.16 to    851.76 um
   figures pins scan_in             19 ports  south Metal2     756.48 to    773.76 um
   figures pins scan_out            16 ports  south Metal2    1087.68 to   1102.08 um
   figures pins total 210 signal ports
   figures strap VDD 28 straps on TopMetal1, width 2.20 um, pitch 75.60 um, first at x = 66.78 um, y = 11.12 to 1678.95 um
   figures strap VSS 29 straps on TopMetal1, width 2.20 um, pitch 75.60 um, first at x = 28.98 um, y = 10.71 to 1678.54 um
   figures strap offset VSS - VDD -37.80 um
   figures strap layers Metal1 Metal5 TopMetal1
   figures rows 487, inset west 10.08 east 10.08 south 11.34 north 13.44 um
   figures macros 8
   integration_figures: done

6 Not checked
=============

- Density is not checked at block level, and the SRAM interiors are black
  boxes to DRC and LVS.
- Run F's own report was lost with its machine; its figures in section 2
  come from the logs read before the shutdown, and run G repeats them.
- The layout picture in the README is drawn from the release run's GDS by
  ``make picture``. It shows cell outlines, macros and pins only, no wiring,
  and was looked at, not measured. On 704bd65 itself the picture's labels
  held the supply ports too, and scripts/gds_picture.py then ended without
  a picture and with status 0, since KLayout drops a SystemExit and its
  message. Later commits leave the supply ports out of the labels and make
  the script print its reason and end with status 1: on the labels file
  that 704bd65's script writes from the release database it now ends with
  ``gds_picture: FAIL port VSS belongs to no group`` and status 1. The
  release's views and sign-off do not use the picture.

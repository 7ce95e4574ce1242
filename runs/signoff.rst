.. ============================================================================
.. signoff.rst  Closing sign-off of spey_gw, runs F and G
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

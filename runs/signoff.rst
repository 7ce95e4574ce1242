.. ============================================================================
.. signoff.rst  Closing sign-off of spey_gw
.. ============================================================================

===============================
Run record: closing sign-off
===============================

1 Runs
======

Two flow runs followed the changes made after release 1.0
(runs/signoff_release1.rst). Both ran ``make signoff`` in a fresh clone with an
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
@@LAYOUT@@
==================================  ==========================================

3 Results
=========

The table gives every check of the sign-off command for run B, with the
release 1.0 closing run beside it.

@@CHECKS@@

The table gives the figures of the classes that failed in release 1.0, for
release 1.0, trial run A, run B0 (the routed database without the ECO) and
run B.

@@FIGURES@@

4 What misses and why
=====================

@@MISSES@@

5 Configuration changes before the run
======================================

The routed views of run B0 showed two stale items of the configuration. The
electrical check passed, and its pending row had to go, since a row under
which nothing fails fails itself. The crossings check found RMII A's Gray
write pointer top bit under the binary count's name
(u_rmii_a.u_tx_fifo.wr_binary[2]), which synthesis keeps as one flop for both.
The release 1.0 netlist had kept the Gray name, so the entry for that bit had
been removed then. It is back as an entry of its own, and ``signoff run
--only crossings`` on run B0's views passed 18 of 18 items with it.

6 Not checked
=============

@@NOTCHECKED@@

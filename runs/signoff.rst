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
input and setup repair without gate cloning after the tree. It placed the
design at -0.687 ns (flow's figure, ideal clocks) against -4.52 ns before
repair, and the tree stage left the core sinks between 2.186 and 2.631 ns. The
balance stage on global routes then added 228 buffers (runs/clock_tree.rst,
section 12), and the run was stopped in global routing. It went on from the
tree stage in the same folder with commits da4ef5d and 33aef6c (ctrl chain
finished with buffers, balance on placement estimates), which change no file
that an earlier stage reads, through detailed routing (0 violations) and
into the sign-off command. That run was stopped in the gate-level simulation
once its timing, clock and electrical checks had reported, because the
egress gate fault below had been corrected in the RTL since. Its figures are
in section 4.

Closing run B started on commit e5b6c2e, which adds the egress gate
correction (doc/interface.rst, section 3, and runs/mutants.rst, section 6.2)
to run A's scripts. Run A's report showed that the tree builder had again
copied the RMII clock mux, so run B was stopped in global routing and went on
from the tree stage with commit 563cfe9 (a root buffer behind each clock mux),
which changes only flow/cts.tcl. After detailed routing it went on with the
timing ECO stage of commit 2c2d251 (runs/eco.rst, section 6), which joined the
sign-off path while the run was routing and changes no file that an earlier
stage reads. A clean run of 2c2d251 therefore gives the same databases at the
same thread counts.

.. ============================================================================
.. release_2_3.rst  Release 2.3 layout run: diodes at the macro pins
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

=====================  ========
Figure                 Value
=====================  ========
Macro inputs           2,046
Gates driven by macros 362
Median distance        17.4 um
Worst distance         30.5 um
=====================  ========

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

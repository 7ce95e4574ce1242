.. ============================================================================
.. eco1.rst  Functional ECO 1 on release 1.0: IRQ_STATUS clear
.. ============================================================================

=================================================
Run record: ECO 1, IRQ_STATUS clear (release 1.1)
=================================================

1 Change
========

In release 1.0 an IRQ_STATUS write in the core cycle in which a link change or
a lost frame sets a status bit decides both bits alone, so the event is lost,
also on a bit written with 0 (doc/interface.rst, section 3.2). In
rtl/spey_regs.sv the case item of address 0x008 assigns the whole of
irq_status after the event's set. ECO 1 makes the register a true
write-one-to-clear register: a bit written with 1 is cleared unless its event
arrives in that cycle, and a bit written with 0 keeps its value or takes the
event. The change is one line of RTL and adds no flop.

The RTL and bench changes are patches that make applies to copies of the
sources, so release 1.0's RTL, bench and scripts stay as they are:

======================  ======================================================
Patch                   Change
======================  ======================================================
eco/eco1_rtl.patch      Case item 0x008: next status = (status and not written
                        bits) or {frame_lost, link_up != link_up_seen}
eco/eco1_bench.patch    registers run: IRQ_STATUS writes across a link change
                        and across a lost frame; tb/spey_irq_clear_check.sv,
                        the bound checker of the clear rule
======================  ======================================================

2 Test first
============

After its own cases the registers run writes IRQ_STATUS across each event. A
link change comes from the far end's link reset and a lost frame from a frame
that reaches the converter while the lane is held in reset (E2L_LOST). For
each event and for each bit written with 1 and with 0, the write steps across
the event in 21 steps of 3.33 ns around a centre that the run measures at the
irq pin. After each write the run reads IRQ_STATUS and samples irq. From the
pins it checks that irq agrees with the status, that a bit written with 0
reads 1, and that a bit written with 1 goes from cleared to set exactly once
over the steps. The bound checker, which runs in ``make bench`` but not in
the sign-off command's bench (its design check refuses a bench that reaches
into the design), judges the clear rule in every core cycle and counts the
writes that meet their event.

On the release 1.0 RTL (``make eco1_bench_fails``, the bench patch alone) the
run fails with 12 errors. The pin checks catch the lost events of bits written
with 0, and the checker catches every write that met its event:

.. code-block:: text

   [1246242000] BENCH ERROR irq: IRQ_STATUS bit 0 is 0 after status 0, write strobe 1, data 1, event 1
   [1404102000] BENCH ERROR irq: IRQ_STATUS bit 0 is 0 after status 0, write strobe 1, data 0, event 1
   [1479059000] BENCH ERROR irq: IRQ_STATUS bit 0 written with 0 lost its event, cause -80.136 ns after the write
   [1479059000] irq_clear: bit 0 written with 0, cause -116.776 to -50.764 ns after the write: 111111111110011111111
   [1544530000] BENCH ERROR irq: IRQ_STATUS bit 1 is 0 after status 0, write strobe 1, data 1, event 1
   [1686467000] BENCH ERROR irq: IRQ_STATUS bit 1 written with 0 lost its event, cause -2408.738 ns after the write
   [1686467000] irq_clear: bit 1 written with 0, cause -2447.716 to -2380.530 ns after the write: 111111111111001111111
   BENCH FAIL 12 errors
   IRQ_STATUS writes in the cycle of an event: bit 0 written 1 2, written 0 2; bit 1 written 1 2, written 0 2

On the patched copy (``make eco1_bench``) all 12 runs pass with both bound
checkers, and the checker counts the same two meetings for each bit and
written value. A bit written with 1 now turns from cleared to set two steps
earlier, at the steps whose writes meet the event:

.. code-block:: text

   [1321198000] irq_clear: bit 0 written with 1, cause -116.424 to -50.412 ns after the write: 000000000001111111111
   [1479059000] irq_clear: bit 0 written with 0, cause -116.776 to -50.764 ns after the write: 111111111111111111111
   [1585288000] irq_clear: bit 1 written with 1, cause -2448.430 to -2381.244 ns after the write: 000000000000111111111
   [1686467000] irq_clear: bit 1 written with 0, cause -2447.716 to -2380.530 ns after the write: 111111111111111111111
   BENCH PASS
   IRQ_STATUS writes in the cycle of an event: bit 0 written 1 2, written 0 2; bit 1 written 1 2, written 0 2

On the release 1.0 RTL the same steps gave 000000000000011111111 (bit 0) and
000000000000001111111 (bit 1) for a bit written with 1.

The sign-off command's bench, coverage and mutant checks on
the patched sources passed (section 5).

3 ECO stage
===========

``make eco1`` works on release 1.0's final database (build/flow/final, which
the flow of the checkout rebuilds when it is missing). eco/eco1.tcl finds the
logic by its RTL names: the two irq_status registers, u_regs.link_up_seen and
the four lost-frame registers of the converter, the lane-bound queue and both
egress stores. Because the new next state is the old one ORed with the event,
the patch keeps the old next-state logic and adds an OR before each D pin:

=====================  =============  ================================================
Cell                   Master         Inputs
=====================  =============  ================================================
eco1_link_change_xor   sg13g2_xor2_1  link_up (D net of link_up_seen), link_up_seen
eco1_irq_status_or_0   sg13g2_or2_1   old next state of bit 0, link change
eco1_frame_lost_or     sg13g2_or4_1   the four lost-frame flags, each from its nearest
                                      buffered copy
eco1_irq_status_or_1   sg13g2_or2_1   old next state of bit 1, lost frame
=====================  =============  ================================================

No cell of the release becomes dead, so none is removed. The new gates are
legalized with every release cell locked, and the nets whose pins changed lose
their wires and are routed again incrementally. Before routing, every clock
net keeps a detached copy of its wire. The detailed router redrew the pin access
of the three nets of the core clock trunk in every trial and run of the stage
(the release's third timing ECO round also reported three rewired clock
nets), so their release wires go back after routing, and a full-die check of
the router's rule deck then finds no violation. The database is extracted at the slow, typical and fast corners,
and a repair step times func, shift and capture at all three corners on that
extraction with every net but the patch's held, so that it cannot reach into
paths that the release signed off. A check step times the result again in a
fresh session and compares every clock net, its pins, cells and wires with
the record written from the release database.

The stage ran on release 1.0's final database from the release run
(runs/signoff.rst, section 5) in 16 minutes on 12 threads: 8 minutes for the
patch with its detailed route, 40 s for each extraction, 3.5 minutes for the
repair step and 3 minutes for the check. The patch step's report
(build/eco1/flow/reports/patch_summary.rpt):

.. code-block:: text

   cells_added                     4
   nets_routed_again              12
   nets routed again: _053444_ _053445_ eco1_frame_lost eco1_irq_status_next_0 eco1_irq_status_next_1
     eco1_link_change net28238 net28241 net28243 net34746 txq_frame_lost u_regs.link_up_seen
   antenna_nets                    0
   clock_wires_restored            3
   clock wires restored: clock_trunk_net_0 clock_trunk_net_1 net33328
   drc_after_restore               0
   unrouted_nets                   0
   clock_nets_changed              0

The three restored nets form the core clock trunk (clock_trunk_0 to
wire33328 to clock_trunk_1). The router had redrawn a few shapes of each (a
via at a pin of clock_trunk_net_0, Metal3 and Metal4 pieces of the other two),
far from the patch. Two signal nets (_037172_ and net20909) were also moved by
the router and stay as routed, because putting a moved signal wire back
shorted it to a rerouted patch net in a trial (net20909 against
net28238, found by the router's own check). The repair step found no endpoint
within its margins (setup 0.1 ns, hold 0.05 ns) and changed no cell, and the
check step compared all 4,728 clock nets of the three modes with their record
and found none changed.

The router's check is seen to fail: on the patched database with one patch
net's wire copied onto another, it reported 22 violations, shorts between
the two among them. An early version of the stage called it with an empty
box, which checks nothing, and reported no violation although that trial's
database held the short above.

4 Timing before and after
=========================

The block's worst slack is unchanged in every mode and corner. The table
gives the sign-off command's figures of the release run (runs/signoff.rst,
section 5) and of the ECO's sign-off run (section 5 below).

=========  ======  ================  ================  ===============  ===============
Mode       Corner  Setup 1.0 (ns)    Setup 1.1 (ns)    Hold 1.0 (ns)    Hold 1.1 (ns)
=========  ======  ================  ================  ===============  ===============
func       slow    +0.181            +0.181            +0.203           +0.203
func       typ     +2.145            +2.145            +0.143           +0.143
func       fast    +2.459            +2.459            +0.091           +0.091
shift      slow    +6.957            +6.957            +0.203           +0.203
shift      typ     +7.388            +7.388            +0.143           +0.143
shift      fast    +7.623            +7.623            +0.064           +0.064
capture    slow    +0.181            +0.181            +0.203           +0.203
capture    typ     +3.394            +3.394            +0.143           +0.143
capture    fast    +5.113            +5.113            +0.064           +0.064
=========  ======  ================  ================  ===============  ===============

The patched endpoints are the D pins of u_regs.irq_status. Their worst
core_clk paths run from the register window decode, and the OR adds 0.195 ns
to them at the slow corner, which also adds to their hold slack. The table
gives the worst of the two pins on core_clk paths (in capture the scan_clk
paths to the same pins keep over 34 ns). The
release 1.0 figures come from one session a corner on the release run's final
database and extraction (report_checks -through the two old next-state nets,
_053444_ and _053445_, with -format end), and the release 1.1 figures from the
check step's report (build/eco1/flow/reports/check_summary.rpt), which times
all nine scenes in one session. In shift scan_en holds the D pins off, so
they have no path.

=========  ======  ================  ================  ===============  ===============
Mode       Corner  Setup 1.0 (ns)    Setup 1.1 (ns)    Hold 1.0 (ns)    Hold 1.1 (ns)
=========  ======  ================  ================  ===============  ===============
func       slow    +3.373            +3.181            +0.730           +0.838
func       fast    +6.343            +6.267            +0.262           +0.307
capture    slow    +3.373            +3.181            +0.730           +0.838
capture    fast    +6.343            +6.267            +0.262           +0.307
shift      both    no path           no path           no path          no path
=========  ======  ================  ================  ===============  ===============

5 Sign-off
==========

``make eco1_signoff`` ran the sign-off command on the ECO's views with
signoff/spey_gw_eco1.toml (name spey_gw-eco1), which includes the locked
limits, and then the project's own checks. The configuration is the block's
own, written again by eco/eco1_config.py with the ECO's files: the patched
sources for the design, bench and rtl checks, the resynthesized patched RTL
(build/eco1/synth/spey_gw.v) as files.synth for equiv, and the ECO's final
database and GDS. It adds the frozen table, whose start is release 1.0's
final database, and the goals on the ECO's figures. The run took 55 minutes
(the kit's extra DRC rules most of it) and gave the lines below, with the
frozen check's items taken from its report.json:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 385 s
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass clock_tree: 0 changes
           pass placement: 0 changes
   PASS  equiv        6 of 6 items passed, 1785 s
   PASS  rtl          6 of 6 items passed, 1886 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: ... cells_added=4 cells_moved=0 cells_removed=0 cells_resized=0 nets_rerouted=14 ...
   SIGNOFF PASS spey_gw-eco1: 30 passed; not applicable: rebuilt, levels, faults, record

====================  ==========  =====================================================
Goal                  Bound       Measured
====================  ==========  =====================================================
cells_added           at most 4   4
cells_removed         0           0
cells_moved           0           0
nets_rerouted         at most 16  14: the 12 patch nets, _037172_ and net20909
====================  ==========  =====================================================

The other figures equal the release run's but for those that the four gates
move: 85,660 placed cells (85,656), 664,737 vias (664,701), 6,584,013 um of
wire (6,583,946), 59.586 mW (59.587 mW) and 61.25% utilization. The
resynthesized netlist has 68,789 cells (release 68,628), since ABC maps the
whole design again; equiv proved the ECO's final netlist equal to it, and rtl
matched it to the patched RTL. Bench 20 of 20 items, gate simulation 24 of
24, coverage 97.7% of lines and 96.0% of branches, mutants 26 of 30 and 18 of
20 control, with the release run's survivors (4, 14, 16, 24, 109 and 110).

The project's own checks after it passed on the ECO's views and patched
sources: ``make scan_shift`` shifted 1,328 bits through all 16 chains of the
final netlist, both clock controller simulations passed, the four-state
simulation found no output unknown after reset, the clock report gave the
release figures (core 7,795 sinks, insertion 2.651 ns, skew 0.582 ns;
lane_tx_clk 1.514 / 0.290 ns; lane_rx_clk 1.494 / 0.323 ns), the floorplan
and scan check passed every item (61.3% placed), and ``make eco1_bench``
passed all 12 runs.

``signoff run signoff/spey_gw_eco1.toml --release`` on the same views, with
an output folder of its own, then gave SIGNOFF PASS with 31 checks passing in
33 minutes, the record check among them (22 of 22 against the spey_gw-eco1
rows of runs/signoff.csv). As in release 1.0, its DRC left out the kit's
extra rules, which it skips on a release of over 10,000 cells, so those rest
on the run above. Its mutants were the same 30 with the same survivors.

``make eco1_handoff`` wrote release 1.1's views into build/eco1/handoff in 7
minutes with four sessions at a time, and ``make eco1_handoff_check`` passed
on the abstract and all nine models with every figure equal to release 1.0's
(runs/handoff.rst, section 6). ``make handoff_check_fails`` on these views
rejected the moved pin, the shift model in place of the functional one and the
missing model.

The stage was then run again from the committed scripts (commit 00bc56f,
whose check step differs from the signed-off run's only in the report of
the patched endpoints) into build/eco1-rerun. Its final database, DEF and
netlist and the resynthesized netlist equal the signed-off ones byte for
byte, its SPEF files differ only in the date line, and its GDS differs only in
the time stamps of the library and structure records (11,613,345 records
compared), so the sign-off run above holds for the views that commit 00bc56f
builds.

``make eco1`` was also started on a clean clone of commit 00bc56f with an
empty build folder, which first builds release 1.0 with the flow of that
commit (2 hours 30 minutes here, with the clone's runs paused for 12 minutes
during a CI run). Its synthesized netlist, every stage database from
placement to the third timing ECO round, and its final database, DEF and
netlist equal the release run's byte for byte. The ECO stage of that clone
had not ended when this record was written, so it was not compared.

6 Not run or not checked
========================

- The ECO's bench checker (tb/spey_irq_clear_check.sv) runs in
  ``make eco1_bench`` only. The sign-off command's bench, gate simulation and
  mutant runs use the registers run without it, where only the pin checks
  judge the case, and a bit written with 1 is not judged at the exact cycle
  there.
- The lost frames of the bench case all come from the converter with the lane
  held in reset. The lane-bound queue's and the egress stores' lost-frame
  flags reach the new OR gate, and equiv proves the gate, but no bench write
  meets an event from them.
- The case's steps assume the 8.333 ns core period of the bench runs.
- The layout picture was not drawn again, since no cell moved and four gates
  are not visible at its scale.
- eco/eco1.tcl restates the scene setup of flow/eco.tcl, which stays as
  released.

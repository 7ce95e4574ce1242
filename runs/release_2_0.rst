.. ============================================================================
.. release_2_0.rst  Release 2.0: repaired RTL laid out from synthesis
.. ============================================================================

==============================
Release 2.0 implementation run
==============================

1 Change
========

Release 2.0 is built from synthesis to GDS from sources that hold release
1.2's RTL and bench changes (the ECO 1 and ECO 2 patches and the survivors'
bench patch, folded into rtl/ and tb/) and thirteen repairs (design review,
section 3). The repairs touch the RMII receiver and transmitter, the framer,
the egress store and gate, the lane transmitter and receiver, the lane-bound
queue, the register block, the reset levels at the top and one constraint
file. A new layout was chosen over a third ECO on release 1.2's database,
because release 1.2 was never signed off and the repairs change logic in
eleven units.

Each repair came with a bench case that fails on release 1.2's RTL and passes
on release 2.0's (design review, section 3). ``make bench`` passes its 12 runs
on commit 155d134, ``make gate_reset`` its three fills and ``make
reset_levels`` reports no flop that reads another reset's level (807 flops on
release 1.2). The sign-off command's function checks on commit 80bfc33 (the
trial RTL below, ``signoff run --only lock,design,bench,coverage,mutants -j
4``) passed: bench 20 of 20, coverage 3 of 3, mutants 2 of 2 with survivors 4,
14, 16 and 24, the same survivors as release 1.2.

2 Flops and area
================

The table gives the scan domains after synthesis (build/flow/reports/
synth_domains.rpt) and the synthesized area (synth_stat.rpt). The core domain
has 13 chains of at most 600 flops, so it holds 7,800.

=======================  ==============  ============  ============
Figure                   Release 1.2     Trial         Release 2.0
=======================  ==============  ============  ============
Core flops               7,788           7,749         7,753
Lane flops               1,166           1,182         1,182
Slow domain flops        382             395           395
Synthesized area (um2)   1,783,590       1,870,780     1,781,192
Floorplan utilization    52.5%           54.8%         52.4%
=======================  ==============  ============  ============

The repairs added 13 core flops (two level synchronizers of two flops each,
the lane-bound queue's lost flag, and a step bit and three span bits of each
gate's change search) and removed 48 (the ctrl reset's quiet counter and its
synchronizer, and each gate's window bases and opened flags). The lane domain gained 16 flops (a dropping flag per VC and a
wider free-page FIFO), the slow domain 13 (the RMII length count, the ctrl
level synchronizer and the response register).

3 Trial with the radix-4 change search
======================================

The first repair of the change search took two bits of the cycle count a core
cycle, with eight 68-bit carry-save rows and three sign chains in each egress
gate. It added 87,190 um2 of cells, and the floorplan utilization rose from
52.5% to 54.8% in the outline that the locked die area fixes. The trial run
(commit 80bfc33, ``make gds``) gave after the clock tree:

::

    setup_wns_ns                     -1.281      2.481
    hold_wns_ns                       0.108      0.091
    ... | -1.335 | -113.1 | ... | u_egress_a.u_gate.search_digit\[0\]$_DFF_PN0_/D

and global routing stopped with 490 overflows after 74 extra rounds
(GRT-0116), 462 of them in the band from x = 300 to 700 um and y = 1,300 to
1,600 um beside the lane-bound buffer macro. The routing demand was 993,162
against 860,982 for release 1.2's RTL on the same flow (commit 97ac197, no
overflow), and the placed wire length 4.88 against 4.24 m.

The search was rewritten as a radix-2 walk that starts at the highest step
the distance needs (interface, section 2.6). Its unit synthesized alone came
to 8,869 cells against 13,771 for the radix-4 search and 9,379 for release
1.2's, and the block's area fell back below release 1.2's.

4 Release run
=============

``make signoff`` ran on a clean clone of commit 155d134 in an empty build
folder under /var/cache. The flow reached the clock sinks stage, which
stopped with one unrouted net and one antenna net:

::

    clock_sinks: 14 pins moved, 10 nets routed again, 1 unrouted, 0 router violations, 1 antenna nets
    Error: clock_sinks.tcl, 187 clock_sinks: the moved pins' nets did not route clean

Six loads of the rmii_clk leaf clknet_4_2 lay 447 to 1,130 um from its
buffer, and the stage moved all six to nearer leaves, which left the buffer
with no load and no wire. It also moved five loads onto clknet_4_12, which
already drove six, since it checked each leaf's fanout before the moves and
not with them. Commit 8bbfd38 keeps the last load on its leaf and counts every
planned move against the fanout limit. The clone was brought to that commit,
which changes the stage's script and documents only, and ``make signoff``
went on from the clock sinks stage with the earlier stages' databases, whose
inputs had not changed. The stage then moved 10 pins and routed clean (0
unrouted, 0 router violations, 0 antenna nets).

The flow's own figures before sign-off are given below (slow corner setup,
fast corner hold).

===========================================  ===================
Stage                                        Figure
===========================================  ===================
Floorplan utilization                        52.4%
Clock tree, func setup / hold                +0.049 / +0.086 ns
Core skew at the tree (balance.rpt)          0.447 ns
Global routing overflow                      0
Detailed routing violations, antenna nets    0, 0
First ECO round, before (setup / hold)       +0.333 / -0.087 ns
First ECO round, after (setup / hold)        +0.121 / +0.068 ns
Second ECO round, after (setup / hold)       +0.122 / +0.068 ns
===========================================  ===================

The sign-off command on those views (commit 8bbfd38) passed every check it had
reached when it was stopped, but for electrical, 19 of 28 items:

::

    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_egress_a.u_gate.u_list.u_macro/A_DOUT[31] 138.7 fF (at most 64), fanout37474/X 314.3 fF (at most 300)

The third ECO round's repair_design had found the same drivers and changed
nothing (RSZ-0036: 3 capacitance violations, no cell resized or added). Commit
0b788dc adds a load repair stage after that round (flow/eco_capacitance.tcl),
which buffers a macro output over its limit next to the pin and gives any
other driver over its limit the next stronger master. On the third round's
database it buffered A_DOUT[31] and resized fanout37474 from sg13g2_buf_1 to
sg13g2_buf_2, and its four nets routed clean. The run was stopped, the clone
brought to 0b788dc, and ``make signoff`` went on from the new stage. Its
sign-off then passed electrical (28 of 28) but failed parasitics:

::

    fail slow_1p08V_125C: 2 of 86323 loaded nets have no or partial parasitics (unrouted or open?): clock_trunk_net_1, net35013

The stage's incremental route had left the core clock trunk open, as the ECO
rounds' routes do, and the stage lacked their reroute of open clock nets.
Commit fd3fd2a adds it, and ``make signoff`` went on again from the stage.

With the clock nets routed again the sign-off command on the views of
commit fd3fd2a gave:

::

    SIGNOFF FAIL spey_gw (not signed off): 27 passed; failed: crossings; not applicable: lock, frozen, rebuilt, levels, faults, record
    fail synchroniser/u_rmii_a.u_tx_fifo.wr_binary[2]: u_rmii_a.u_tx_fifo.wr_binary[2]: matches no crossing that an earlier entry has not taken
    figures: ... setup_slack_ns=0.12155 hold_slack_ns=0.067612 timed_endpoints=82386 exceptions=32 excepted_endpoints=75414 power_mw=59.661 synth_cells=68656

Release 1.0's netlist kept the top bit of RMII A's transmit write pointer
under the binary count's name, and the crossing list had an entry for that
name. Release 2.0's netlist keeps it under the Gray name, which the general
entry covers, so the entry matched nothing. Commit e76fb5a drops it, and
``signoff run signoff/spey_gw.toml --only crossings -j 2`` on the same views
then passed crossings (17 of 17 items). A full ``signoff run signoff/spey_gw.toml --record`` on the same views at e76fb5a then gave SIGNOFF PASS, 28 passed.

Lock is not applicable in the clone, which lies outside the project's folder,
so the locked limits were not compared there; CI compares them.

The project's own checks after the sign-off command (``make signoff`` on
fd3fd2a) gave:

=========================  ======  =================================================
Check                      Result  Figure
=========================  ======  =================================================
scan_shift                 pass    16 chains of the final netlist
occ                        pass    two pulses per capture, both controllers
xprop                      pass
reset_levels               pass    no flop reads another synchronizer's level
clock_report_final         fail    core_clk skew 0.791 ns (2.106 to 2.897 ns) > 0.6
check_floorplan_final      pass    61.3% placed
bench                      pass    12 of 12 runs
gate_reset                 pass    three power-up fills
=========================  ======  =================================================

The core skew was 0.447 ns after the tree stage (balance.rpt), which times the
tree on placement estimates. The routed tree has nets with pins below and
above the central SRAMs, which run round the macros' ends, and the sinks below
them are the latest; the trunk nets that the later stages routed again are not
the cause (runs/clock_tree.rst, section 15, which also gives trials of a
change to the clock sinks stage). The miss stands in signoff/pending. The hand-off views were not built, and
``make line_rate`` on e76fb5a measured mean gaps of 100.8, 99.0 and 302.1
rmii_clk cycles (a miss, also in signoff/pending).

``make picture`` drew doc/figures/spey_gw_routed.png from the final GDS
(86,095 logic cells). ``make integration_figures`` gave the same die, pin
places, straps and rows as release 1.0. ``.ci/run`` passed with an empty HOME
on a clean clone of 155d134 in 9 minutes.

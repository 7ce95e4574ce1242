.. ============================================================================
.. cts_trial_c.rst  First clock tree and global route
.. ============================================================================

===========================================
Run record: clock tree trial on placement C
===========================================

1 Run
=====

The clock tree, global routing and antenna stages (flow/cts.tcl,
flow/route_global.tcl) were first run on placement C's database, whose RTL is
older than the landed one (setup -3.76 ns at placement). ``make clock_report``
(scripts/clock_report.tcl) measured every register and macro clock pin of each
domain from its port at the slow corner, with parasitics from the global routes.

2 Figures
=========

================  =====  =========  ========  =========  ========
Clock             Sinks  Min (ns)   Max (ns)  Skew (ns)  Target
================  =====  =========  ========  =========  ========
core_clk          7,726  2.287      3.545     1.258      3.0 / 0.6
lane_tx_clk       690    1.717      2.366     0.648      2.7 / 0.5
lane_rx_clk       470    1.163      1.807     0.644      2.7 / 0.5
ctrl_clk          92     2.511      3.048     0.537      with core
rmii_clk          290    1.207      1.911     0.703      -
================  =====  =========  ========  =========  ========

Global routing ended with no overflow after the layer adjustments were lowered
over the 64x64 macros (Metal2 0.5, Metal3 0.4, Metal4 and Metal5 0.05). Setup after
global routing and antenna repair was -5.95 ns in func, on the older RTL, and hold
-0.08 ns. The report script failed against targets set lower on purpose
(``make clock_report_fails``).

Hold after global routing, repaired in func only: func -0.08 ns, capture -3.08 ns
(total -211 ns), shift -3.34 ns (total -323 ns). Shift setup is +6.97 ns. Setup
repair had strung about 60 rebuffer cells in series on a read-ahead path; removing
the chained rebuffers took the post-tree WNS from -4.68 to -2.02 ns offline, and
flow/cts.tcl now does this, but the routed trial predates it.

3 Result and next
=================

Both domains miss their insertion and skew targets: the core tree reaches the
egress corners 3.5 ns after the port, with 1.26 ns between its earliest and latest
sinks. 5,790 of the 7,726 core registers sit behind clock gates and arrive 0.3 to
0.9 ns later than the ungated ones, and the port-to-trunk-end delay alone is
1.3 ns. Hold repair must also run in separate shift and capture sessions, since
one session takes one SDC. The trunk from u_occ_core to the centre of the core sinks and the balance
between gated and free branches are the next work. Detailed routing was started
on this database; no routed database, GDS or sign-off run exists for the landed
RTL.

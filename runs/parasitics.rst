.. ============================================================================
.. parasitics.rst  Wire estimates against extraction
.. ============================================================================

=======================================
Run record: wire estimates, extraction
=======================================

1 Run
=====

The first full sign-off (runs/signoff_first.rst) found 264 pins over the slew limit
(up to 5.00 ns against 2.507 ns) and 123 over the load limit (up to 545 fF
against 300 fF) at the slow corner, although the flow's last report on global
routes listed only 17 slew and 3 load violators, none worse than 2.59 ns and
330 fF. This record compares the flow's estimates with the sign-off extraction
on the same nets and gives the correction now in the flow.

Inputs are the databases of the routed run of runs/routing.rst:
7_groute.odb (cells as global routing left them) and the sign-off extraction
of the final GDS at the slow corner (parasitics/slow_1p08V_125C.spef, which
scales capacitance by 1.12 through its C_UNIT). scripts/compare_parasitics.tcl
takes the first 50 nets of the sign-off slew and load violators, worst first,
routes the design globally as flow/route_global.tcl does, and reports each
net's load and worst slew under the placement estimate, the global-route
estimate and the extraction. scripts/fit_layer_rc.py fits capacitance and
resistance per micron of each layer, and resistance per via, to the routed
lengths in the final DEF and the extracted nets (27,153 nets matched, 2,892 of
them longer than 200 um).

2 Cause
=======

Three effects add up on these nets.

The platform's layer RC, which the flow used for every estimate, gives about
half of the extracted capacitance per micron on Metal2 to Metal4 and a quarter
on Metal5, and a tenth of the via resistance that sign-off uses (20 ohm per
cut). The platform's figures were correlated on small designs, where wires
see fewer neighbours.

The two stream-elimination SRAMs stand across the middle of the core, 784 um
wide, with Metal1 to Metal4 blocked over them and Metal5 running east-west.
A net that crosses them north to south has to go round one end. The worst net,
_023966_ (a nor3_1 driving a clock gate enable in the time unit), spans 447 um
between its pins and is routed over 1,149 um (833 um on Metal5). Its global
route leaves the load westward to x = 583 um before it turns north.

Placement estimates follow Steiner trees between the pins and cannot see such
detours at all, so repair after placement leaves these nets with weak drivers.

The table gives the worst ten nets of the 50. Load is in fF and slew in ns at
the slow corner.

==========  =========  =========  =========  =========  =========  =========  =========  =========
Net         Placement  Global     Placement  Global     Extracted  Slew,      Slew,      Slew,
            platform   platform   fitted     fitted                global     global     extracted
                                                                   platform   fitted
==========  =========  =========  =========  =========  =========  =========  =========  =========
_023966_    79.5       110.0      154.1      352.3      261.2      2.135      6.725      5.002
_107774_    63.3       92.1       121.5      234.8      246.7      1.834      4.543      4.771
_008787_    61.2       76.3       117.6      357.7      281.7      1.302      5.265      4.157
_067813_    31.8       118.9      59.9       288.6      263.8      1.837      4.366      3.964
_004280_    69.1       92.2       133.4      289.5      286.0      1.209      3.686      3.677
_005393_    67.4       115.3      130.1      351.1      281.1      1.500      4.461      3.619
_008059_    45.7       77.9       87.2       319.8      282.8      1.132      4.079      3.574
_009472_    57.6       86.3       110.3      320.1      260.8      1.284      4.303      3.524
_010559_    58.5       117.7      112.6      386.8      272.9      1.530      4.955      3.505
_109994_    36.6       120.4      69.2       343.0      274.0      1.576      4.414      3.505
==========  =========  =========  =========  =========  =========  =========  =========  =========

Over all 50 nets, the median ratio of estimated to extracted load is 0.23 for
the placement estimate and 0.46 for the global-route estimate with the
platform's RC. With the fitted RC the ratios are 0.45 and 1.38. The global
routes of these nets are longer than their detailed routes, so the fitted RC
overstates their load by about a third, which leaves margin on the side of
the limits.

3 Fix
=====

flow/layer_rc.tcl replaces the platform's RC in every stage (config.tcl's
rc_script). It holds the fitted values below, which carry the slow corner's
12% scaling, and the via resistance that sign-off uses.

========  ==============  ==============
Layer     C (fF/um)       R (ohm/um)
========  ==============  ==============
Metal1    0.291           0.870
Metal2    0.321           0.775
Metal3    0.349           0.620
Metal4    0.300           0.574
Metal5    0.352           0.480
Via1-4                    20 per cut
========  ==============  ==============

The placement estimate has no layers, so set_wire_rc takes the means over the
same nets with their vias (0.340 fF/um and 1.78 ohm/um for signals). The fit
leaves a 40 to 50% rms spread per net, which is coupling to neighbours that a
per-layer figure cannot hold.

Repair then holds the limits with margin at every stage: repair_design runs
with 20% slew and load margins and a wire length limit of 800 um after
placement and in each round of repair on global routes (flow/repair_procs.tcl),
every switching port gets its own buffer (the sign-off electrical check found
91 ports that met logic directly), and rebuffer chains left by setup repair
are removed (flow/repair_procs.tcl, remove_buffer_chains).

4 Not checked
=============

The fit uses one routed run. The detour round the central SRAMs is a
floorplan matter and stays: moving the two SRAMs out of the centre was not
tried in this series.

5 Clock wire estimate
=====================

The placement estimate gave the clock nets the signal values (2.50 ohm/um and
0.350 fF/um before the fit above), and the tree stage balanced the ctrl clock
against the core tree on it. On closing run 0's routed database the ctrl
clock arrived 1.07 ns after the core mean. A scratch session read that
database (final/spey_gw.odb of closing run 0) with the functional
constraints at the slow corner, timed the clock trees on placement estimates
for several clock values and then on the sign-off extraction, and took the
mean insertion of every domain from the same procedure that the constraints
use for port budgets. The table gives the means in ns.

==============================  ========  ========  ===========  ========
Clock wire (ohm/um, fF/um)      core      ctrl      lane_tx      rmii
==============================  ========  ========  ===========  ========
2.50, 0.350 (flow until now)    4.170     4.242     2.149        2.358
1.25, 0.350                     3.738     4.237     2.038        2.058
0.75, 0.350                     3.590     4.235     1.999        1.933
1.25, 0.250                     3.333     4.095     1.793        1.834
0.75, 0.250                     3.218     4.094     1.761        1.740
1.00, 0.200                     3.076     4.023     1.655        1.679
0.75, 0.200 (chosen)            3.029     4.022     1.641        1.640
Extraction, slow corner         3.026     4.007     1.448        1.424
==============================  ========  ========  ===========  ========

The estimate overstated the core tree by 1.14 ns and the ctrl tree, which is
mostly delay cells, by 0.24 ns, so the ctrl chain was sized 0.9 ns too long.
With 0.75 ohm/um and 0.200 fF/um (flow/layer_rc.tcl) the core and ctrl means
fall within 16 ps of extraction. The clock nets run on Metal3 to Metal5 and
the trunk has double spacing, which is why they carry less capacitance per
micron than the signal average. The small lane and RMII trees stay about
0.2 ns high, which errs towards more hold margin. Global-route estimates use
the per-layer values and were not compared for clock nets.

6 Clock nets on global-route estimates
======================================

The repair on global routes (flow/route_global.tcl) times every net on the
global-route estimate, clock nets included, with the per-layer values of
section 3, which were fitted to signal nets. Section 5 matched only the
placement estimate of clock nets to extraction. scripts/clock_estimates.tcl
reads a database after the tree stage, routes it globally as the flow does,
and gives the core clock's register arrivals at the slow corner in func on
both estimates. On 6_cts.odb of closing run C (runs/signoff_run_c.rst) it printed:

.. code-block:: text

   clock_estimates: placement  core_clk sinks 7805 earliest 0.458 mean 2.437 latest 2.590 ns, worst setup slack -0.890 ns
   clock_estimates: global     core_clk sinks 7805 earliest 0.524 mean 3.149 latest 3.775 ns, worst setup slack -6.887 ns

The global-route estimate puts the core tree's mean 0.712 ns and its
latest sink 1.185 ns later than the placement estimate, which on the
database of closing run 0 lay within 16 ps of the extraction's mean (section 5).
Launch and capture clocks then differ from the routed tree by up to about
a nanosecond, and the repair on global routes works against paths that the
extraction does not show: in run C it began at -2.914 ns after its electrical
repair and inserted 1,051 buffers and upsized 2,232 cells for setup, where
the routed database before the ECO read +0.485 ns (the ECO stage's figure before its repair, func, slow corner). That is where most of
the utilization above the floorplan check's window comes from (runs/signoff_run_c.rst,
section 4). The estimate was not corrected in run C, since global routing had
begun when this was measured; the correction (clock nets timed on the matched
placement values while the signal nets take the global-route values) is
listed in section 7.

7 Tried since
=============

- Global-route timing with the clock nets on their matched placement values
  (as ideal latencies at each sink, for the repair on global routes only) was
  tried on run C's tree database: the repair began 0.315 ns further from
  timing than with propagated clocks, since launch and capture move together
  on the global-route estimate (runs/utilization.rst, section 4). Not kept.
- The larger part of the gap lies in the data paths: on run C's 1,697 worst
  setup paths the global-route estimate put the data delay 39% above the
  extraction, and the clocks' lateness cancels to 0.16 ns on the median.
  The global-route stage now scales the layer values by 0.5 for its estimate
  (runs/utilization.rst, section 3). The sentence of section 6 that names the
  clock tree as the cause of the repair on global routes is superseded by that
  measurement.

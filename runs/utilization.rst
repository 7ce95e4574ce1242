.. ============================================================================
.. utilization.rst  Placed utilization against the floorplan check's window
.. ============================================================================

=================================================
Run record: placed utilization and its estimates
=================================================

1 Miss and where it grows
=========================

The floorplan check (scripts/check_floorplan.tcl) holds the placed cell area,
fill left out, within 50 to 62% of the core. Closing run C (runs/signoff_run_c.rst)
ended at 63.5%. The same check, run on each of run C's stage databases
(build folder of run C, this session), gives where it grows:

=====================  =============  =======================================
Database               Utilization    Step
=====================  =============  =======================================
5_2_placed.odb         56.9%          placement and its repair
6_2_func.odb           61.6%          clock trees, clock gate copies, repair
6_cts.odb              61.7%          balance and hold repair
7_groute.odb           63.0%          repair on global routes
8_eco.odb              63.5%          timing ECO (hold)
=====================  =============  =======================================

By cell kind on run C's final database (sum of master areas against the core
of 3,616,680 um2): scan flops 16.4%, buffers 8.0% (22,275 cells), clock gates
2.8% (3,268), tie cells 0.58% (2,874), the rest logic. Of the buffers, 12,690
(133,150 um2, 3.7% of the core) were inserted by timing-driven global placement
and kept, and 1,051 and 986 by the setup and electrical repair on global
routes. Cells named hold* number 644 on 7_groute.odb and 2,687 on 8_eco.odb.

2 Placement buffering (not kept)
================================

Timing-driven global placement runs a repair on its own estimate at each of
its two timing passes (overflow 0.63 and 0.20) and keeps the result
(``keep resizer changes at: 1`` in place_global.log). Two settings of
``-keep_resize_below_overflow`` were tried with ``make place`` in an empty
build folder (commits 6121349 and its follow-up), and judged at placement
against run C:

==========================  =========  ============  ============  ============
Setting                     Buffers    Cells at      Setup         Setup
                            kept by    first         repair        repair
                            placement  legalization  begins (ns)   ends (ns)
==========================  =========  ============  ============  ============
keep all (run C)            12,724     81,138        -2.180        -0.755
keep none (0)               0          77,579        -15.151       -6.696
keep the second pass (0.3)  -          88,091        -3.607        stopped
==========================  =========  ============  ============  ============

With none kept, the repair on the legal placement (repair_design, then
repair_timing) inserted 11,709 buffers in 2,748 nets for slew, load and
fanout and 1,236 for setup, and still ended 6.7 ns short: the placer's repair
at overflow 0.63 buffers the high-fanout nets for timing, which repair_design
does not. The same setting had given -5.18 ns on older RTL (runs/runs.rst,
"placement, GPL buffers dropped"); this was not looked up before the trial.
Keeping only the second pass added 6,953 cells against run C before any
repair and began further from timing. Both trials were stopped at placement
and the setting went back to run C's (commit 2002d3f).

3 Global-route estimate against extraction
==========================================

scripts/estimate_setup_paths.tcl (new) takes the 1,697 worst setup paths of
func at the slow corner, one per endpoint and up to 300 per clock group, on
run C's 7_groute.odb routed globally as the flow does, and times the same
start and end points on run C's 8_route.odb with its sign-off extraction
(8_route_slow.spef). The two databases hold the same cells but for the
router's antenna diodes. Medians, global-route estimate less extraction:

=================  ===========================
Figure             Median difference
=================  ===========================
slack              -1.999 ns
launch latency     +0.773 ns
capture latency    +0.615 ns
data delay         +1.840 ns (ratio 1.393)
=================  ===========================

The worst path, u_conv.u_lane_to_eth.wop_vc[2] to u_egress_space.free_head[0],
reads -1.340 ns on the estimate and +0.886 ns extracted. Stage by stage its
net loads are 1.3 to 2 times the extracted ones (0.153 against 0.079 pF on
place40287, 0.119 against 0.071 pF on _085045_), and the slews follow. The
global routes are longer than the detailed ones (8.36 m of wire against
6.75 m in run C's logs), and the per-layer values of flow/layer_rc.tcl were
fitted to detailed-routed wires (runs/parasitics.rst, section 3).

The same start and end points, timed again with every layer's resistance and
capacitance scaled (vias kept):

=======  ==============  ==============  ===============  ============
Scale    Slack (ns)      Launch (ns)     Capture (ns)     Data ratio
=======  ==============  ==============  ===============  ============
1.0      -1.999          +0.773          +0.615           1.393
0.8      -1.182          +0.475          +0.368           1.232
0.65     -0.503          +0.228          +0.175           1.132
0.5      -0.078          +0.007          +0.018           1.024
=======  ==============  ==============  ===============  ============

At 0.5 the estimate matches the extraction on slack, clock arrivals and data
delay within 0.08 ns on the median. Commit 39d9c34 scaled the layer values by
0.5 for the global-route stage's estimate only (taken back in f7d1551,
section 8) (flow/route_procs.tcl,
scale_groute_rc); no other stage uses the global-route estimate.

4 Clocks held at their placement arrivals on global routes (not kept)
=====================================================================

runs/parasitics.rst, section 6, measured the global-route estimate putting
the core tree 0.71 ns late on the mean, and section 7 proposed timing the
repair on global routes with each sink at its placement-estimate arrival.
Commit ead4724 did so: a stage recorded the arrivals of 10,746 sinks
(core_clk 10,632, ctrl_clk 114) with the slow corner alone loaded (mean 2.376,
latest 2.590 ns), and the repair held core_clk and ctrl_clk ideal at those
arrivals, checking that the launch latency reported from 40 sampled sinks
equals the record (largest difference 0.0000 ns over the 30 that start a
path; a record moved by 0.5 ns read 0.500 ns, which stops the stage).

Run on run C's 6_cts.odb in a scratch folder, the repair began at -3.229 ns
(TNS -1,355 ns) where run C's, with propagated clocks, began at -2.914 ns
(TNS -1,230 ns). On the placement estimate the held clocks read -0.955 ns
against -0.890 ns propagated. The launch and capture clocks move together on
the global-route estimate, so their lateness costs little slack, while ideal
clocks lose the reconvergence credit. The trial was stopped during the setup
repair, and commit 436911d removed it.

5 Tie cells
===========

repair_tie_fanout placed one tie cell for each load in run C (2,871 of its
2,874 ties drive one load, 3 none). Its Tcl wrapper in the OpenROAD source
read through the tool library parses -max_fanout and does not pass it on; the
installed binary was not tried with it. Commit 39d9c34 merged tie cells
of one kind whose loads lie within 20 um of the kept tie, up to 8 loads, at
the start of the global-route stage (flow/route_procs.tcl, share_tie_cells;
taken back with the rest in f7d1551),
measuring to the load pin so that pins along a macro's edge count where they
lie. On run C's 6_cts.odb it merged 1,285 of 2,874 ties (9,330 um2, 0.26% of
the core); the most loads on one tie is 7.

6 Global-route stage with both changes
======================================

The stage (flow/route_global.tcl of commit 39d9c34) on run C's 6_cts.odb, in a
scratch folder, at 8 threads, 11 minutes:

==========================================  =============  =============
Figure                                      Run C          This stage
==========================================  =============  =============
slack before repair (ns)                    -6.89          -0.85
electrical repair, buffers                  986            740
setup repair, buffers / upsized cells       1,051 / 2,232  none needed
hold repair, buffers                        174            276
slack after antenna repair (ns)             -1.28          +0.07
utilization of 7_groute.odb                 63.0%          62.1%
==========================================  =============  =============

The electrical repair's buffers are mostly for the 800 um wire length limit
(651 long wires), which the estimate does not change. The slacks are each
stage's own, on its own estimate. Three placement buffers exceed the fanout
limit of 8 (up to 14) on this database; run C's stage left two at 9, and its
sign-off electrical check passed after the ECO. This database was not taken
further.

7 Placement estimate of signal wires
====================================

The placement estimate times every signal net at 3.40E-04 pF/um, the mean of
the nets fitted in runs/parasitics.rst, section 3. The timing ECO calibrated
its own estimate of changed nets against run C's extraction on the worst
hold paths (runs/eco.rst, section 8): at 3.40E-04 the worst shift path's data
delay read 34% above extraction, and 2.04E-04, the lowest value tried, still
read about 10% above. The same placement estimate drives timing-driven
placement, the repair after placement, the repairs of the tree stage and its
hold repair.

Placement with 2.04E-04 was tried from run C's 4_pdn.odb in a scratch
worktree at 4 threads (place_global.tcl and place_detail.tcl, 12 minutes):

==================================================  ==========  ==========
Figure                                              Run C       2.04E-04
==================================================  ==========  ==========
first timing pass of placement, repair area         +21.2%      +11.6%
cells at the first legalization                     81,138      77,144
setup repair after placement begins at (ns)         -2.180      -0.683
setup repair ends at (ns)                           -0.755      +0.051
setup repair buffers / upsized cells                163 / 552   22 / 27
utilization of 5_2_placed.odb                       56.9%       55.2%
==================================================  ==========  ==========

Commit 65de96a set 2.04E-04 for every stage's placement estimate
(flow/layer_rc.tcl; taken back in f7d1551, section 8). On the hold paths of runs/eco.rst, section 8, this
value still reads above the extraction. On the 1,697 setup paths of section 3,
timed on run C's 8_route.odb with the placement estimate at this value
(scripts/estimate_setup_paths.tcl with EST_SPEF=none) against the extraction,
the medians differ by -0.059 ns of slack, +0.014 ns of launch and +0.054 ns
of capture latency, and the data delay ratio is 1.013; on 65% of the paths
the estimate's slack is at or below the extraction's.

8 Closing run D (not signed off)
================================

Run D took the flow with both estimates calibrated and shared ties (commit
65de96a) through ``make cts``, ``make route`` and ``make eco`` in a build
folder that held run C's synthesis, scan, floorplan and power grid outputs
(copied with their dates; their inputs are unchanged since run C), at the
flow's thread counts. A detailed routing of run C's tree database with only
the global-route changes had been started in run C's folder before and was
stopped after 13 minutes, when section 7 was measured.

==============================================  =================  =================
Figure                                          Run C              Run D
==============================================  =================  =================
cells at placement's first legalization         81,138             77,144
setup after placement repair (ns)               -0.755             +0.051
utilization of 5_2_placed.odb                   56.9%              55.2%
tree stage: setup repair begins / ends (ns)     -2.034 / -0.931    -0.888 / +0.008
tree stage: setup buffers, hold buffers         117, 228           19, 273
utilization of 6_2_func.odb / 6_cts.odb         61.6% / 61.7%      59.8% / 60.0%
global route: slack before repair (ns)          -6.89              -2.57
global route: electrical, setup, hold buffers   986, 1,051, 174    731, 28, 108
global route: setup after repair (ns)           -1.28              -0.22
utilization of 7_groute.odb                     63.0%              60.3%
detailed routing                                0 violations       0 violations, 85 min
utilization of 8_route.odb                      -                  60.3%
==============================================  =================  =================

The tie sharing merged 1,289 ties on run D's tree database. Global and
detailed routing together took 100 minutes.

Setup missed on the routed database. The ECO's session (all nine mode and
corner scenes) read -0.864 ns of setup in func at the slow corner on run D's
extraction before its repair, and -0.081 ns of hold at the fast corner in
shift and capture. scripts/hold_views.tcl with func at the slow corner alone,
on the same extraction, read the same -0.864 ns; the worst path runs from
u_tsx.tsn_time[41] to u_regs.answer_rdata[9], through _100066_ (a21oi_1)
driving 0.232 pF at 2.95 ns of slew, above the 2.51 ns limit, and _100074_
(nand3_1) driving 0.078 pF at 1.59 ns. These are the long nets of the register
read multiplexer. Run C's pessimistic estimates had buffered them at placement
and on global routes; run D's did not. Scaling the global-route layer values
by 0.5 scales both resistance and capacitance, so a long wire's own delay
falls to a quarter: the median over run C's worst paths matched (section 3),
while the long nets, few among those paths, came out optimistic. A first
single-corner session written for this check had read +0.28 ns at worst; it
read the SPEF without naming the corner and set no routing layers, and which
of the two made the difference was not looked up. scripts/hold_views.tcl did
not confirm that figure, so it is not used. The ECO repairs setup on its worst
endpoint only (flow/config.tcl, eco_setup_tns_percent 0), and its estimate
after repair was -0.530 ns, with 422 hold buffers and 22 electrical buffers;
1,549 cells new or resized.

The flow went back to run C's stages (commit f7d1551). Run D is not a closing
run, and its sign-off was not run. What it shows for the next attempt:

- the placement estimate at 2.04E-04 pF/um removes most of the placement
  stage's buffering and meets setup after placement; it matched the
  extraction on the median of run C's worst setup paths (section 7) but was
  not checked on the long nets of the register read path;
- the global-route estimate needs its correction on capacitance, or per net
  length, checked on the worst extracted paths and the slew of long nets,
  not on the median of the estimate's own worst paths alone;
- the electrical repair on global routes must still buffer the read
  multiplexer's long nets, which hold the sign-off's slew limit.

9 Closing run E
===============

Run E keeps run D's placement and tree stages and changes only the repair on
global routes (commit eb9a7c7). Slew and capacitance are repaired against the
unscaled layer values of flow/layer_rc.tcl, which were fitted to long routed
nets, so the read multiplexer's long nets are buffered against their full
wire. Setup and hold are then repaired against the layer values scaled by
0.65. On run C's 1,697 worst setup paths of section 3 that scale read
pessimistic on 99% of the paths, with the median 0.50 ns below the
extraction, where 0.5 read optimistic on 31% of them.

Run E was built with make in a build folder that held run D's outputs up to
6_cts.odb, copied with their dates. Their inputs are the same files as in
run D (commit 33ecca0), and make rebuilt from the global-route stage on. The
flow's thread counts were kept.

==============================================  ==============  ==============  ==============
Figure                                          Run C           Run D           Run E
==============================================  ==============  ==============  ==============
utilization of 6_cts.odb                        61.7%           60.0%           60.0%
global route: ties merged                       -               1,289           1,289
global route: slack before repair (ns)          -6.89           -2.57           -9.30 / -4.51
global route: electrical buffers                986             731             1,503
global route: setup buffers, upsized cells      1,051, 2,232    28, 32          294, 597
global route: hold buffers                      174             108             66
global route: setup after repair (ns)           -1.28           -0.22           -3.26 / -0.32
utilization of 7_groute.odb                     63.0%           60.3%           60.9%
detailed routing                                0 violations    0 violations    0 violations
utilization of 8_route.odb                      -               60.3%           60.9%
routed setup, func, slow corner (ns)            +0.485          -0.864          +0.192
==============================================  ==============  ==============  ==============

Run E's global-route slacks give the unscaled estimate first and the scaled
one second. The electrical repair found 816 slew, 495 capacitance and 594
wire length violations and inserted 1,503 buffers in 1,274 nets. Setup repair
on the scaled estimate then went from -2.137 to -0.057 ns on 1,459 failing
endpoints, and the full global route after it moved the scaled estimate to
-0.32 ns. The stage took 52 minutes and detailed routing 89.

After routing, two ECO rounds and the clock sinks stage (runs/signoff_run_e.rst,
section 5) the floorplan check reads 61.2% on the second round's final
database, inside the window of 50 to 62%. The first round changed 1,582
cells, among them 658 new hold buffers and 8 electrical buffers, and the
second round three (its log). The clock sinks stage moves one
clock pin and changes no cell. The run's setup miss of one endpoint is
described in runs/signoff_run_e.rst.

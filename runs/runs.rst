.. ============================================================================
.. runs.rst  Table of flow runs
.. ============================================================================

====================
spey_gw flow runs
====================

The table lists every flow run that reached placement or beyond, newest last.
Slack is at the slow corner (1.08 V, 125 C) with 5% derate and 0.25 ns setup
uncertainty, in functional mode, from the flow's own timing after the stage
named. Area is the core area. A dash means the figure was not measured.

.. list-table::
   :header-rows: 1
   :widths: 14 22 12 10 10 10 10 8 14

   * - Run
     - RTL and settings
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Core area (um2)
   * - trial A
     - old egress and converter, plan outline 1,950 x 1,500 um
     - global placement
     - -
     - -
     - -
     - -
     - -
     - 2,926,647
   * - trial B
     - as A, outline 2,248 x 1,728 um, no timing repair
     - detailed placement
     - -5.19
     - -3,558
     - -0.53
     - -
     - -
     - 3,885,941
   * - placed C
     - run D of the first synthesis record, outline 2,169.6 x 1,669.1 um
     - detailed placement with repair
     - -3.76
     - -970
     - -
     - -
     - -
     - 3,616,724

   * - placed D
     - timing changes of placement C's record; clock controllers fixed in place
     - detailed placement with repair
     - -1.71
     - -49.9
     - -0.53
     - -
     - -
     - 3,616,680

   * - placed E
     - configuration reads in two cycles, SFD latency in the translator
     - detailed placement with repair
     - -1.33
     - -157.5
     - -0.52
     - -
     - -
     - 3,616,680

   * - placed F
     - egress gate compares split, no flops added
     - detailed placement with repair
     - -0.418
     - -4.57
     - -0.55
     - -
     - -
     - 3,616,680

   * - trial C, clock tree
     - placement C's database (older RTL), flow/cts.tcl and route_global.tcl
     - global routing and antennas
     - -5.95
     - -1,900
     - -0.08
     - 0
     - -
     - 3,616,724

   * - routed
     - frozen RTL (6fcc22c), balanced clock tree, repair on global routes
     - detailed routing, GDS, sign-off
     - -3.58
     - -316.2
     - -0.22
     - 0
     - 0
     - 3,616,680

   * - routed, ECO
     - as routed, timing ECO on the extracted wires
     - ECO, stopped at sign-off (trunk nets open)
     - -2.24
     - -
     - -0.25
     - -
     - 0
     - 3,616,680

   * - placed, RTL rework
     - trial rework of the gate, framers, translator and threshold, with the unit
       register selects registered and the request paths over two cycles, 43 flops
       added
     - detailed placement with repair
     - -0.68
     - -13.58
     - -0.53
     - -
     - -
     - 3,616,680

   * - placed, fitted RC
     - frozen RTL and first-pass synthesis, with the fitted layer RC, 20%
       electrical margins, port buffers and chain removal of parasitics.rst
     - detailed placement with repair
     - -2.80
     - -614.2
     - -0.35
     - -
     - -
     - 3,616,680

   * - placed, reworked RTL
     - RTL rework, mapping of synthesis.rst, fitted RC and repair as above
     - detailed placement with repair
     - -3.26
     - -236.3
     - -0.52
     - -
     - -
     - 3,616,680

   * - hand-off
     - routed run's final database, views and check of commit 32961a6
     - hand-off views, ``make handoff_check`` passes
     - -
     - -
     - -
     - -
     - -
     - 3,616,680

   * - clock tree s5
     - routed run's placement, gate copies of five registers, one tap
     - clock tree and hold repair
     - -0.850
     - -8.93
     - 0.052
     - -
     - -
     - 3,616,680

   * - mutants
     - frozen RTL, bench of commit 463c04e with the directed checks of mutants.rst
     - sign-off mutation check
     - -
     - -
     - -
     - -
     - -
     - -

   * - routed, ECO stage
     - as routed, ECO in func, capture and shift on slow and fast extraction, clock network held
     - ECO, read-back check failed (two core trunk nets open)
     - -2.926
     - -
     - -0.024
     - -
     - 0
     - 3,616,680

   * - routed, narrowed exceptions
     - as routed, with the narrowed exceptions of runs/constraints.rst (func
       figures unchanged)
     - sign-off timing only
     - -3.58
     - -316.2
     - -0.22
     - -
     - -
     - 3,616,680

   * - closing run 0
     - reworked RTL, mapping, fitted RC and repair, gate copies, delay-cell
       ctrl balance; commit 6999b17, resumed at global routing on 06fd1dd
     - GDS, sign-off (runs/signoff_run_0.rst)
     - -1.96
     - -176.4
     - -0.24
     - 0
     - 0
     - 3,616,680

   * - closing run 0, ECO 0.05
     - closing run 0's routed database, ECO at a hold margin of 0.05 ns, open
       clock net routed again in a second session
     - ECO, read-back check passed (runs/eco.rst, section 6)
     - -1.893
     - -
     - -0.107
     - -
     - 0
     - 3,616,680

   * - closing run 0, ECO 0.20
     - as ECO 0.05, typical corner added, hold margin 0.20 ns
     - ECO, stopped in hold repair (RSZ-3009 at a clock gate)
     - -
     - -
     - -
     - -
     - -
     - 3,616,680

   * - closing run 0, ECO 0.15
     - as ECO 0.20, clock gates held by their masters, hold margin 0.15 ns
     - ECO, stopped in antenna repair on a rewired clock net (ODB-0373)
     - -
     - -
     - -
     - -
     - 0
     - 3,616,680

   * - placement, GPL buffers dropped
     - commit b570acf with global placement keeping none of its timing
       repair (-keep_resize_below_overflow 0); not kept
     - detailed placement with repair
     - -5.18
     - -464.6
     - -
     - -
     - -
     - 3,616,680

   * - trial run A
     - RTL of runs/rtl_timing.rst section 5, matched clock wire values, ctrl
       cells on the mux input, no gate cloning after the tree, balance on
       placement estimates (commits b570acf to 33aef6c)
     - routed, sign-off timing, clocks and electrical (runs/signoff_run_b.rst)
     - +0.161
     - 0
     - -0.222
     - 0
     - -
     - 3,616,680

   * - closing run B0
     - run B's routed database finished without the ECO (FINISH_FROM=8_route)
     - GDS, sign-off stopped in its DRC (runs/signoff_run_b.rst)
     - +0.837
     - 0
     - -0.302
     - 0
     - -
     - 3,616,680

   * - closing run B
     - as run A with the egress gate correction and root buffers behind the
       clock muxes, timing ECO in the make run; commit e5b6c2e, from the tree
       stage 563cfe9, ECO 2c2d251
     - GDS, sign-off (runs/signoff_run_b.rst)
     - +0.837
     - 0
     - -0.312
     - 0
     - 0
     - 3,616,680

   * - closing run C
     - as run B with clock gate copies within 60 um, the ECO's changed nets at
       each corner's calibrated wire capacitance, hold margin 0.15 ns and
       clock antenna rounds; commits 489d991 and e345927 to the tree stage,
       ECO c2f1af1
     - GDS, sign-off (runs/signoff_run_c.rst)
     - +0.799
     - 0
     - +0.061
     - 0
     - 0
     - 3,616,680

   * - placement, GPL buffers dropped again
     - RTL and settings of run C with -keep_resize_below_overflow 0 (commit
       6121349); not kept (runs/utilization.rst, section 2)
     - detailed placement, setup repair (stopped after it)
     - -6.70
     - -
     - -
     - -
     - -
     - 3,616,680

   * - placement, second GPL pass kept
     - as above with -keep_resize_below_overflow 0.3; not kept
     - detailed placement, start of setup repair (stopped)
     - -3.61
     - -
     - -
     - -
     - -
     - 3,616,680

   * - global route, held clocks
     - run C's tree database; repair on global routes with core_clk and
       ctrl_clk ideal at their placement arrivals (commit ead4724); not kept
       (runs/utilization.rst, section 4)
     - global route, setup repair (stopped)
     - -3.23
     - -1,355
     - -
     - 0
     - -
     - 3,616,680

   * - global route, scaled estimate
     - run C's tree database; global-route estimate at half the layer RC,
       shared tie cells (commit 39d9c34; runs/utilization.rst, section 6)
     - global route with repair and antennas
     - +0.07
     - 0
     - +0.09
     - 0
     - -
     - 3,616,680

   * - closing run D
     - RTL of run C, placement estimate at 2.04E-04 pF/um, global-route
       estimate at half the layer RC, shared tie cells (commit 65de96a);
       runs/utilization.rst, section 8; not kept
     - routed and extracted, ECO stopped (ECO session's figures before repair)
     - -0.864
     - -
     - -0.081
     - 0
     - -
     - 3,616,680

   * - closing run E, first ECO round
     - run D's placement and tree databases; electrical repair on global
       routes at the unscaled layer values, setup and hold repair at 0.65 of
       them (commit eb9a7c7); runs/utilization.rst, section 9
     - ECO round 1 and GDS; setup from a ``make signoff`` at low priority,
       hold from the ECO's read-back; not kept
     - -0.103
     - -0.103
     - +0.091
     - 0
     - -
     - 3,616,680

   * - closing run E
     - as above, with the ECO's second round and the clock sinks stage
       (commit 9920ace); runs/signoff_run_e.rst
     - sign-off
     - -0.247
     - -0.247
     - -
     - 0
     - -
     - 3,616,680

   * - closing run E, open clock nets routed
     - as above, with the clock sinks stage routing open clock nets again
       alone (commit ec286d6); runs/signoff_run_e.rst, section 5
     - sign-off, parasitics, slack, clocks, electrical and routing only
     - -0.250
     - -0.250
     - +0.091
     - 0
     - -
     - 3,616,680

   * - closing run F
     - run E's second ECO round, the clock sinks stage moving one clock gate
       pin and buffering the rmii_clk port, and the third ECO round (commits
       d78a1de and 9c45654); runs/signoff.rst
     - GDS, hand-off views; sign-off cut off by a machine shutdown, so the
       figures are the third round's read-back
     - +0.181
     - 0
     - +0.064
     - 0
     - -
     - 3,616,680

   * - closing run G
     - run F rebuilt by ``make signoff`` from an empty build folder (commit
       d78a1de); runs/signoff.rst, section 3
     - sign-off: SIGNOFF PASS
     - +0.181
     - 0
     - +0.064
     - 0
     - 0
     - 3,616,680

   * - release run
     - release 1.0, ``make signoff`` from an empty build folder on commit
       704bd65: run G's RTL and flow with the narrowed register exceptions;
       runs/signoff.rst, section 5
     - sign-off: SIGNOFF PASS; hand-off views
     - +0.181
     - 0
     - +0.064
     - 0
     - 0
     - 3,616,680
   * - ECO 1
     - release 1.1, ``make eco1_signoff`` on commit 00bc56f's scripts: the
       IRQ_STATUS patch on the release run's final database; runs/eco1.rst
     - sign-off: SIGNOFF PASS; hand-off views
     - +0.181
     - 0
     - +0.064
     - 0
     - 0
     - 3,616,680
   * - ECO 2
     - release 1.2, ``make eco2`` and ``signoff run signoff/spey_gw_eco2.toml``
       on release 1.1's final database: gate list and register answer patch;
       runs/eco2.rst
     - trial: frozen, equiv, electrical, slack pass; LVS one short; not signed off
     - +0.145
     - 0
     - +0.064
     - 0
     - 0
     - 3,616,680
   * - release 1.2 RTL, folded
     - release 1.2's patches folded into the sources (commit 97ac197),
       register request holds at ``-hold -end 1``; runs/release_2_0.rst
     - global routing (stopped there)
     - +0.047
     - 0
     - +0.083
     - 0
     - -
     - 3,616,680
   * - release 2.0 trial
     - the thirteen repairs with the radix-4 change search (commit 80bfc33);
       runs/release_2_0.rst
     - global routing failed (GRT-0116)
     - -1.281
     - -4.641
     - +0.091
     - 490
     - -
     - 3,616,680
   * - release 2.0
     - ``make signoff`` on a clean clone, continued from the clock sinks stage
       (8bbfd38) and the load repair stage (0b788dc, fd3fd2a); runs/release_2_0.rst
     - sign-off: SIGNOFF PASS, 28 passed; core skew 0.791 ns (own check)
     - +0.122
     - 0
     - +0.068
     - 0
     - 0
     - 3,616,680
   * - clock sinks trials 1 to 3
     - the clock sinks stage with the macro-crossing rule and two bounded
       variants, on release 2.0's second-round database; runs/clock_tree.rst,
       section 15
     - clock sinks stage; core skew 0.635, 0.675, 0.682 ns (own clock report)
     - -
     - -
     - -
     - -
     - 0
     - 3,616,680
   * - clock skew trial 4
     - the clock skew stage on clock sinks trial 1's database; runs/clock_tree.rst,
       section 16
     - clock skew stage; core skew 0.460 ns (own clock report)
     - -
     - -
     - -
     - -
     - 0
     - 3,616,680
   * - release 2.1 run A
     - ``make signoff`` on a clean clone of ada5a7f, continued from the global
       route (7749647), the clock skew stage (0333283, bca70e2) and the third
       ECO round (c65374d); runs/release_2_1.rst
     - final views; core skew 0.452 ns at the clock skew stage; stopped for the
       hold misses of the third ECO round
     - +0.245
     - 0
     - -0.069
     - 0
     - 0
     - 3,616,680
   * - release 2.1 run B
     - run A's clone from the clock sinks stage, clock stages ahead of the ECO
       rounds (3046fa9); runs/release_2_1.rst, section 6
     - third ECO round (read-back); RMII root fanout miss kept from run A's tree
     - +0.155
     - 0
     - +0.045
     - 0
     - 0
     - 3,616,680
   * - release 2.1 run C
     - run A's stages to placement, ``make signoff`` from the tree stage
       (1aeb2d7), clock sinks stage of d8f8ddd; runs/release_2_1.rst, section 8
     - sign-off: SIGNOFF PASS, 28 passed; own checks pass, core skew 0.515 ns
     - +0.163
     - 0
     - +0.051
     - 0
     - 0
     - 3,616,680
   * - release 2.1
     - ``make signoff`` on a clean clone, d8f8ddd from the tree stage on;
       runs/release_2_1.rst, section 9
     - sign-off: SIGNOFF PASS, 28 passed; own checks pass, core skew 0.515 ns
     - +0.163
     - 0
     - +0.051
     - 0
     - 0
     - 3,616,680
   * - release 2.2, first pass
     - ``make signoff`` on a clean clone of 4bca7ef; runs/release_2_2.rst,
       section 3
     - clock sinks stage: one RMII leaf over the antenna ratio, stopped
     - -
     - -
     - -
     - 0
     - 0
     - 3,616,680
   * - release 2.2, second pass
     - 80decd6 from the clock sinks stage on
     - final views; sign-off clock pin slew 179.7 ps (limit 150), stopped
     - -
     - -
     - -
     - 0
     - 0
     - 3,616,680
   * - release 2.2
     - cd87f09 from the clock sinks stage on; runs/release_2_2.rst, section 4
     - sign-off: SIGNOFF PASS, 28 passed; own checks pass, core skew 0.434 ns
     - +0.180
     - 0
     - +0.073
     - 0
     - 0
     - 3,616,680
   * - release 2.3
     - fd1f4d1 from the area ECO stage on; runs/release_2_3.rst, sections 7 and 8
     - sign-off: SIGNOFF PASS, 29 passed; own checks pass, 61.9% placed, core skew 0.434 ns
     - +0.110
     - 0
     - +0.049
     - 0
     - 0
     - 3,616,680

The routed rows give the sign-off command's figures (slow corner for setup,
fast for hold) rather than the flow's own, except the ECO stage rows, which give
the stage's read-back figures on an extraction scaled to sign-off's corners
(hold at the worst corner), since the sign-off command was not run on their
views (runs/eco.rst). The mutants row is a run of the
sign-off mutation check on the RTL and bench alone, so it has no layout figures;
its result is 25 of 30 drawn mutants caught against the bar of 26, and 16 of 20
in control logic.

Records of the runs that decided something: cts_trial_c.rst, first_synthesis.rst,
placement_c.rst, placement_d.rst, placement_e.rst, placement_f.rst,
clock_tree.rst, routing.rst, signoff_first.rst, signoff_run_0.rst, signoff_run_b.rst, signoff_run_c.rst, signoff_run_e.rst, signoff.rst, constraints.rst, eco.rst, eco1.rst, eco2.rst, release_2_0.rst, release_2_1.rst, release_2_2.rst, release_2_3.rst, parasitics.rst, the mutation check
in mutants.rst, the placed utilization in utilization.rst, the hand-off views in handoff.rst, and the protocol models in
models.rst. The RTL changes made after the first full sign-off, with their
checks, are in rtl_timing.rst. The hand-off row builds no layout; its figures
are in handoff.rst.

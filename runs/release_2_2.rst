.. ============================================================================
.. release_2_2.rst  Release 2.2 layout run: reset level samplers and TX_FRAMES
.. ============================================================================

=============================
Release 2.2 layout run
=============================

1 Change
========

Release 2.2 is release 2.1's sources with two repairs (design review, section
5): D16, the RMII transmitters and the RMII halves of their FIFOs clear on the
rmii_clk edge that samples the RMII reset, so that the sent-frame toggle,
which the core reset alone resets, sees one value of the transmitter at each
edge; D17, the flops that sample reset levels on core_clk and ctrl_clk are
one-stage spey_sync instances. The flow, floorplan, pin, grid and constraint
scripts and the sign-off configuration are release 2.1's, and the block was
laid out again from synthesis by ``make signoff``.

Before the layout run, on the sources of commit 4bca7ef: ``make bench`` passed
its 12 runs; ``make reset_levels`` passed with seven written exceptions and,
run on release 2.1's sources, failed on exactly five flops (both MACs'
u_tx_done_sync.src_toggle and the samplers ctrl_up_ctrl, lane_up_core and
rmii_up_core); ``make reset_levels_fails`` passed. From commit 034caaf,
``make tx_done_reset`` passes (TX_FRAMES one higher for one frame with
rmii_rst_n 0.1, 0.2 and 5 ns before an rmii_clk edge in the gap, the
transmitter's state cleared 0.3 ns after its count) and ``make
tx_done_reset_fails`` sees release 2.1's MAC count that frame twice at 0.1 and
0.2 ns. ``.ci/run`` passed with an empty HOME on a clean clone of commit
034caaf in 10 minutes 43 s, the sign-off command's mutant check among them
(survivors 4, 14 and 24, as in release 2.1).

2 Flops and area
================

The scan domains after synthesis (build/flow/reports/synth_domains.rpt), the
synthesized area (synth.log) and the floorplan (floorplan.rpt) of the release
run beside release 2.1's:

=======================  ==============  ==============
Figure                   Release 2.1     Release 2.2
=======================  ==============  ==============
Core flops               7,751           7,751
Lane flops               1,182           1,182
Slow domain flops        396             397
Synthesized cells        68,664          68,900
Synthesized area (um2)   1,781,742       1,783,106
Floorplan utilization    52.4%           52.5%
=======================  ==============  ==============

The one more slow-domain flop is u_rmii_up_rmii's stage. The three samplers
of release 2.1 keep their place in their domains under their new names.
The synthesized netlist has 236 more cells (synth.log's counts, the eight
macros included) and 0.08% more area; which of ABC's choices changed was not
traced.

3 Release run
=============

The release run is ``make signoff`` on a clean clone of commit 4bca7ef in an
empty build folder under /var/cache, at 8 and 12 threads a stage. It ran
three times from the clock sinks stage on, each time after a change to that
stage's script was pulled into the clone; the stages before it have the same
inputs at every commit since 4bca7ef, so their databases stand.

The global route had no overflow, with a worst setup slack of -0.61 ns on the
scaled estimate after its repair round (release 2.1: -0.48 ns), and the
detailed route ended with 0 violations and 0 antenna nets.

First, at commit 4bca7ef, the clock sinks stage failed after three reroute
rounds with one touched clock net over the antenna ratio
(clknet_4_3__leaf_u_rmii_clock_mux_root_net_0_regs). The tree builder had put
that RMII leaf's buffer 411 to 507 um from all five of its loads, which lie
together. The stage moved four of them to other leaves, and the fifth stayed
alone on 499 um of wire, which a clock net may not mend with a diode. Commit
80decd6 keeps such a leaf's loads and moves its buffer to their centre.

Second, at commit 80decd6, the stage moved five leaf buffers and 1 load and
routed clean, and the flow reached its final views. The sign-off command on
them failed one item, clock pin slew at the typical corner: 179.7 ps against
150 on u_rmii_a.u_rx.rxd_pin[1], 4 of 9,348 pins over. The rule had moved the
buffer of leaf clknet_4_2 to the centre of six loads spread over 1,250 um.
Commit cd87f09 moves a buffer only to loads that lie within clock_sink_distance
of each other, before the far loads are shared out or when a leaf is left with
such loads alone. That run's sign-off command was stopped after 20 of its
items; of the others, LVS (13 of 13) and the macros item (19 of 19) were run
on a copy of its views and passed, and DRC was stopped.

Third, at commit cd87f09, the stage kept the loads of three leaves whose loads
lie together and moved their buffers (two RMII leaves and the level-2 RMII net
that drives three leaf buffers 1,154 um from its buffer), shared out the far
loads of two more, each of which was left with one load and took its buffer
to it, and moved 11 pins in all. The clock skew stage then read the core
sinks at 2.198 to 2.736 ns on the flow's slow extraction.

4 Sign-off
==========

The sign-off command (``signoff run signoff/spey_gw.toml --record``) on the
third pass's final views gave:

::

    SIGNOFF PASS spey_gw: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    figures: ... synth_cells=68892 cell_area_um2=1.4358e+06 power_mw=60.52 setup_slack_ns=0.1799 hold_slack_ns=0.073374 timed_endpoints=82767 exceptions=32 excepted_endpoints=75575

The worst setup path runs from u_tsx.tsn_time[46] to
u_egress_a.u_gate.search_span[0] (+0.180 ns in func and capture, slow
corner), and the worst hold path from u_regs.request_wdata[6] to the data pin
of gate list B's SRAM (+0.073 ns in shift, fast corner). The worst clock pin
slew is 136.4 ps against 150 at the typical corner, IR drop 0.162% on VSS and
0.110% on VDD, power 60.5 mW, DRC 0 (3 of 3 items), LVS 13 of 13, crossings
17 of 17, gate simulation 24 of 24, coverage 97.9% of lines and 96.5% of
branches, and mutants 27 of 30 and 20 of 20 in control logic (survivors 4, 14
and 24, as in release 2.1). runs/signoff.csv holds the figures that its
``--record`` wrote. The command took 70 minutes beside the hand-off build.

The project's own checks after it gave:

=========================  ======  =================================================
Check                      Result  Figure
=========================  ======  =================================================
scan_shift                 pass    16 chains of the final netlist, 1,322 bits each
occ                        pass    two pulses per capture, both controllers
xprop                      pass
reset_levels               pass    38 flops of 7 registers, all by written exception
tx_done_reset              pass    TX_FRAMES one higher at 0.1, 0.2 and 5 ns
clock_report_final         pass    core_clk skew 0.434 ns (2.170 to 2.604 ns)
check_floorplan_final      pass    61.9% placed, 16 chains, longest 597
bench                      pass    12 of 12 runs
gate_reset                 pass    three power-up fills
=========================  ======  =================================================

``scripts/clock_report.tcl`` on the final views (own extraction, slow corner)
beside release 2.1's:

============  =======  ========  ========  ========  ========  ================
Clock         Sinks    Min       Mean      Max       Skew      Release 2.1 skew
============  =======  ========  ========  ========  ========  ================
core_clk      7,758    2.170     2.395     2.604     0.434     0.515
ctrl_clk      98       2.236     2.390     2.460     0.224     0.218
lane_tx_clk   715      1.173     1.393     1.501     0.328     0.325
lane_rx_clk   470      1.128     1.388     1.492     0.364     0.376
rmii_clk      299      1.542     1.687     1.917     0.375     0.879
============  =======  ========  ========  ========  ========  ================

The RMII tree's skew fell from 0.879 to 0.375 ns, since the clock sinks stage
now takes far leaf buffers to their loads. ``make sampler_slack`` on the
sign-off command's views gave the time that the one-stage synchronizers have
to settle, the worst setup or recovery slack of their readers' paths in func
at the slow corner:

=========================  ==========  ==========  =================================================
Flop                       Clock       Slack (ns)  Endpoint
=========================  ==========  ==========  =================================================
u_lane_up_core.stage1      core_clk    3.608       u_lane_txq.u_core.buffer_second[40], reset
u_rmii_up_core.stage1      core_clk    4.337       u_rmii_a.u_tx_fifo.u_rd_pointer_sync.q[0], reset
u_rmii_up_rmii.stage1      rmii_clk    14.958      u_rmii_a.u_tx_fifo.rd_binary[0], reset
u_ctrl_up_ctrl.stage1      ctrl_clk    14.810      u_regs.busy, reset
=========================  ==========  ==========  =================================================

On release 2.1's views its three samplers had 3.757, 3.411 and 14.970 ns.

5 Hand-off views
================

``make handoff`` (two sessions at a time, one corner a session) built the
views from a copy of the release run's final database and GDS (HANDOFF_DB and
HANDOFF_GDS) in 20 minutes, beside the sign-off command, and ``make
handoff_check`` read them back:

::

    check_abstract: 2189.76 x 1691.76 um, 210 signal pins, 57 supply shapes on TopMetal1, obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1, 0 failures: PASS
    check_model func slow: 316 figures of 204 ports compared, 20 not carried by a model, 0 output hold figures optimistic, ..., worst against its tolerance s_axi_arready hold, +0.0066 ns against 0.0700 ns, 0 failures: PASS
    check_model shift slow: 198 figures of 204 ports compared, 4 not carried by a model, 3 output hold figures optimistic, ..., worst against its tolerance lane_tx_fwd_clk setup, -0.0576 ns against 0.0700 ns, 0 failures: PASS
    check_model capture slow: 250 figures of 204 ports compared, 70 not carried by a model, 3 output hold figures optimistic, ..., worst against its tolerance rmii_a_txd[0] setup, -0.0558 ns against 0.0700 ns, 0 failures: PASS
    handoff_check: PASS

All nine models passed. ``make handoff_check_fails`` on the same views
rejected the moved core_clk pin, the shift model checked as the functional one
(303 failing figures) and the missing model. scripts/integration_figures.tcl
on the final database gave the same die, 210 pin places, supply straps and 487
rows as release 2.1, and scripts/picture_labels.tcl with scripts/gds_picture.py
drew doc/figures/spey_gw_routed.png (87,043 logic cells). Both were run with
the commands of ``make integration_figures`` and ``make picture`` on the copy
of the final database, outside make, whose targets in the project's own build
folder would have rebuilt the flow there.

6 Open items and checks not made
================================

``make line_rate`` stays a listed miss in signoff/pending (88.5%, 97.8% and
96.1% of line rate on bf385d9, as in release 2.1). No ``signoff run
signoff/spey_gw.toml --release`` was made on release 2.2's views. Lock is not
applicable in the clone, which lies outside the project's folder, so the
locked limits were not compared there; CI compares them. The second pass's
sign-off command was stopped before its DRC, IR, power, gate simulation and
mutant items, and its views were replaced. The reset-level exception for
u_regs.request_toggle is argued from the RTL, and no bench run asserts
ctrl_rst_n at the edge where it applies. tx_done_reset models the netlist's
reset delays by holding the state flops for 0.3 ns in a zero-delay
simulation; no simulation with the netlist's own delays was run.
``.ci/run`` passed with an empty HOME on a clean clone of commit 2242595, the
first commit of these records, in 11 minutes 20 s.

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

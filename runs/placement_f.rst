.. ============================================================================
.. placement_f.rst  Placement within 5% of the period
.. ============================================================================

====================================
Run record: placement F
====================================

1 Run
=====

``make place`` and ``make timing`` after the egress gate's change gap and
read-ahead arithmetic were split into parallel compares (no flops added). The
domain report gives 7,745 core, 1,157 lane and 382 slow flops, 16 chains. As placed
the design holds 74,290 instances and 8 macros on the fixed outline (2,169.60 x
1,666.98 um core, 51.8% starting utilization). Repair ended at::

    final | 0 | 330 | 175 | 0 | 177 | +0.2% | -0.356 | -28.8 | -5.2 | 55 | u_egress_b.u_gate.cycle_left[32]/D

2 Figures
=========

Slack at the slow corner with 5% derate, 0.25 ns setup uncertainty, scan flops and
clock gates in, ideal clocks, from ``make timing``:

=========  ==========  =========  ========
Mode       WNS (ns)    TNS (ns)   Hold (ns)
=========  ==========  =========  ========
func       -0.418      -4.57      -0.55
capture    -0.418      -4.57      -0.55
=========  ==========  =========  ========

The worst endpoint is u_egress_b.u_gate.admin_base[14] (change-time search), then
u_egress_b.u_gate.cycle_left[32] (-0.31) and the framers' CRC (-0.20). Hold is not
repaired before the clock tree.

The transmission selection path, from the gate's per-class open time through the
fit check and strict priority into the drain registers, is reported by name in
both modes:

======================================================================  =========
Path                                                                    Slack (ns)
======================================================================  =========
u_egress_a.u_gate.open_time[1] to u_egress_a.u_store.drain_class[2]     +1.146
u_egress_b.u_store.drain_current[0] to drain_current[5]                 +0.996
======================================================================  =========

Every SRAM read feeds a flop directly; the worst read of each macro in func:

=====================================  ===============================  =========
Macro                                  Capturing flop                   Slack (ns)
=====================================  ===============================  =========
u_egress_a.u_store.u_buffer            u_egress_a.u_store.read_data     +0.873
u_egress_b.u_store.u_buffer            u_egress_b.u_store.read_data     +0.919
u_egress_a.u_gate.u_list               u_egress_a.u_gate.list_data      +2.218
u_egress_b.u_gate.u_list               u_egress_b.u_gate.list_data      +1.646
u_frer.u_stream_table                  u_frer.data_stream_vc            +2.193
u_frer.u_history                       u_frer.data_history              +2.197
u_lane.u_retry_buffer                  u_lane.u_tx.retry_data_q         +2.496
u_lane_txq.u_buffer                    u_lane.u_tx.page_data_q          +1.679
=====================================  ===============================  =========

3 Result
========

Placed timing is within 5% of the 8.333 ns period in func and capture (-0.418 ns
against -0.42 ns). The remaining violators are the egress change-time search,
the gate's cycle countdown and the framers' CRC, all under 0.42 ns.

4 Not checked
=============

No clock tree, routing or extraction on this placement. Hold, insertion delay and
skew are not yet measured on it.

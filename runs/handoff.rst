.. ============================================================================
.. handoff.rst  Hand-off views of the routed runs and their check
.. ============================================================================

====================================
Run record: hand-off views and check
====================================

1 Run
=====

``make handoff`` built the views of doc/integration.rst, section 1.1, from a
copy of the final database of runs/routing.rst (HANDOFF_DB and HANDOFF_GDS
pointing at it), the database that the first full sign-off (runs/signoff_first.rst)
read. The GDS and the database are byte for byte the sign-off run's inputs.
Sessions ran two at a time with one thread each. ``make handoff_check`` then
read the views back, and ``make handoff_check_fails`` fed the check three bad
inputs.

The table gives the runtime of each step on this machine, for the views
built from scratch with the scripts of commit 32961a6. An earlier build with
the scripts of commit 2f673ff took 857 s and gave the same check figures.

===============================  =========================================
Step                             Wall time
===============================  =========================================
``make handoff``, from scratch   928 s: one views session (about 60 s),
                                 nine flat sessions (about 2 to 2.5 min
                                 each) and nine model sessions (about 1 min
                                 each), two at a time
``make handoff_check``           4 s
``make handoff_check_fails``     3 s
===============================  =========================================

2 How the models came to match
==============================

The first wrapper timing of the functional model at the slow corner, against
the flat figures, failed 334 of 336 figures. Five causes were found, each in
OpenSTA's write_timing_model or in the way the wrapper was constrained, and
fixed in this order.

- The model session had the sign-off drivers on every input, and
  write_timing_model counts a driver's delay into every arc, so the wrapper
  counted it twice. spey_gw_common.sdc now leaves the drivers out when
  ``timing_model_session`` is set, and the session gives each input the slew
  that the driver produced in the flat run, because the model's check arcs
  are scalar in the input slew.
- write_timing_model sets the derates aside (MakeTimingModel swaps them out
  with the port delays), so an input's check arc holds the nominal data delay
  and clock latency. An input figure read from the model is optimistic by 5%
  of that span, 0.02 to 0.28 ns here. The check now allows that derate, from
  the span of the flat path, and the wrapper derates the model's delay arcs
  as the constraints do.
- The AXI budgets count from the mean clock arrival with a reference pin
  inside the block. The wrapper's port constraints take that pin's clock
  arrival into the delay value, late for -max and early for -min, on inputs
  and outputs alike. The first attempt subtracted the early arrival from
  output delays for -max and left the AXI outputs 0.31 ns off.
- lane_tx_fwd_clk is a generated clock on an output pin, which the model
  turned into an arc from the pin to itself. Without that clock, the model
  gave two clock-to-output arcs whose opposite edges lie half a period late,
  and the wrapper traced the forwarded clock through the wrong edge (setup
  off by 5.47 ns). The session now joins them into one combinational arc.
- The flat run credits the clock path that the lane transmit registers and
  the forwarded clock share (clock reconvergence pessimism), which a model
  cannot hold: the lane transmit hold figures were 0.10 ns pessimistic at the
  slow corner. The flat session now also writes the figures without that
  credit, and the check allows the difference.

Figures that the block sets with ``set_max_delay -ignore_clock_latency`` (the
reset pins, the scan data bound in func, and the tester ports between test
clocks in capture) cannot be carried: a model's check arc always counts from
the clock at its pin. The check lists them as not carried. Output hold figures
can only come out optimistic in a model, which keeps the latest arrival at
each output, and the check lists those beyond its allowance.

3 Results
=========

spey_gw_common.sdc now sets the port drivers inside a condition. To show
that the sign-off constraints are unchanged, ``signoff run --only sdc -j 2``
ran on the same database with it and gave ``PASS sdc 34 of 34 items passed,
933 s``.

Every view of doc/integration.rst, section 1.1, was written. The SDC as
applied came out identical at the three corners of each mode, and the
slow and fast SPEF scale every capacitance of the typical one by 1.12 and
0.88, as the sign-off parasitics do; the typical SPEF equals the sign-off
run's apart from its date line.

The check passed on every view. Its lines for the abstract and the
functional model at the slow corner were::

    check_abstract: 2189.76 x 1691.76 um, 210 signal pins, 57 supply shapes on TopMetal1,
      obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1, 0 failures: PASS
    check_model func slow: 316 figures of 204 ports compared, 20 not carried by a model,
      1 output hold figures optimistic, shared clock credit up to 0.0932 ns, worst against
      its tolerance rmii_a_tx_en setup, -0.0617 ns against 0.0700 ns, 0 failures: PASS

The table compares the functional model at the slow corner before and after
the fixes of section 2.

=====================================  ==========  ==========
Figure                                 First try   Final
=====================================  ==========  ==========
Failing figures (of 336)               334         0
lane_rx_data[0] hold, model - flat     +0.247 ns   +0.073 ns
rmii_a_txd[0] setup, model - flat      +0.209 ns   -0.061 ns
lane_tx_data[0] setup, model - flat    -0.762 ns   -0.045 ns
=====================================  ==========  ==========

The final lane_rx_data[0] hold difference lies within its derate term
(0.117 ns), and the lane_tx_data[0] one within its shared clock credit
(0.093 ns).

The three bad inputs of ``make handoff_check_fails`` were each rejected for
their own reason::

    FAIL core_clk: placed Metal2 north 59420 1691040 59620 1691760, abstract Metal2 north 159420 1691040 159620 1691760
    check_abstract rejected the moved pin
    267 failing figures
    check_model rejected the shift model
    FAIL build/handoff/check/bad/missing.lib is missing
    check_model rejected the missing model

4 Not checked and open
======================

- The allowance A of 0.07 ns for lumped port nets was set from this
  database's residuals (largest 0.062 ns), not bounded independently. It
  must be confirmed on closing run 0's database.
- Figures set by ``set_max_delay -ignore_clock_latency`` are not carried by
  any model: 20 in func, 4 in shift and 70 in capture. The block meets them
  itself, and the chip cannot time them with the models.
- Output hold from a model is optimistic by up to 0.65 ns (the AXI ready
  outputs), because write_timing_model keeps only the latest arrival.
- The abstract carries no antenna values, and the chip must protect the nets
  into the block's inputs itself.
- The views were built again from closing run 0's database (runs/signoff_run_0.rst,
  not signed off) with ``make handoff`` (two sessions at a time, reniced beside the
  sign-off run: 37 minutes to the stop described below, 4 minutes after it) and ``make handoff_check`` passed: the
  abstract (2,189.76 x 1,691.76 um, 210 signal pins, 57 TopMetal1 supply
  shapes) and all nine models within the same allowance A of 0.07 ns, which
  therefore held on a second database; ``make handoff_check_fails`` rejected the
  moved pin, the wrong-mode model and the missing model again. That build
  first stopped because the constraints applied at the three corners named
  different registers for the mean clock arrival, so the views now carry one
  applied SDC a mode and corner.
- The views were built a third time from the final database of the closing
  run B of runs/signoff_run_b.rst with ``make handoff`` (two sessions at a time,
  beside that run's sign-off command), and ``make handoff_check`` passed: the
  abstract (2,189.76 x 1,691.76 um, 210 signal pins, 57 TopMetal1 supply
  shapes) and all nine models within the allowance A of 0.07 ns (worst
  s_axi_wready hold, 0.067 ns off, in shift and capture at the typical
  corner).
  ``make handoff_check_fails`` was not run on these views.
- The views were built a fourth time from the final database of closing run
  C of runs/signoff_run_c.rst with ``make handoff`` (two sessions at a time, beside
  that run's sign-off command, 25 minutes), and ``make handoff_check`` passed:
  the abstract (2,189.76 x 1,691.76 um, 210 signal pins, 57 TopMetal1 supply
  shapes) and all nine models within the allowance A of 0.07 ns (worst
  rmii_b_tx_en setup, 0.065 ns off, in shift at the slow corner).
  ``make handoff_check_fails`` was not run on these views.
- Density and the SRAM interiors were not checked at block level.


5 Bare clock port net
=====================

5.1 Cause
---------

On the views of closing run E (commit ec286d6) ``make handoff_check`` failed
the func models at the slow and typical corners on the RMII ports, and passed
every other model and the abstract:

::

    FAIL rmii_a_rx_er setup: flat 10.9792, model 11.1534, difference +0.1742 ns, tolerance 0.1650 ns
    FAIL rmii_a_tx_en setup: flat 5.7871, model 5.6847, difference -0.1024 ns, tolerance 0.0700 ns
    check_model func typ: ... worst against its tolerance rmii_a_txd[0] setup, -0.0735 ns against 0.0700 ns, 6 failures: FAIL

In run E the rmii_clk port net ran bare from the east pin to the clock mux
input u_rmii_clock_mux.u_cell/A0, 1,176 um of Metal5 (680 ohm, 0.294 pF in
the slow extraction of the views). Run C had a long-wire buffer on that net
606 um from the pin, so the pin carried 0.106 pF. Since the electrical repair
leaves clock port nets alone, nothing buffered it in run E. A scratch session
at the slow corner put one path through each side and lined them up:

=============================  ==============  ==============
Figure (ns)                    Flat block      Model session
=============================  ==============  ==============
Slew at the pin                0.393           0.471 (ideal)
Wire delay, pin to mux A0      0.000           0.104
Slew at mux A0                 0.537           0.669
Mux delay                      0.509           0.545
=============================  ==============  ==============

The flat run drives the routed net from the port's driving cell
(sg13g2_buf_4), and the model session drives the pin with an ideal edge, so
every rmii_clk arc of the func models came out 0.10 ns late, with identical
stages after the mux. The wrapper's driving cell sees the lumped 0.294 pF and
gives back 0.038 ns. On rx_er the capture latency is 0.127 ns later in the
model session, and the derate left out of the setup arc adds 0.082 ns, which
the tolerance's derate term covers. The clock reconvergence credit, the mux
input under case analysis and the derate handling were ruled out: they are
the same on both sides. Capture passes on the same mechanism at a smaller
size (the scan_clk port net, 0.205 pF, reaches a buffer after 800 um).

This is the ideal-edge mechanism that doc/integration.rst, section 9.3,
counts into A, at a size that A does not cover. An integrator timing the
chip with these models would see rmii_clk 0.10 ns late. Widening A would
hide optimistic input setup, so the block is changed instead.

5.2 Fix
-------

The clock sinks stage puts a buffer at the pin of each clock port listed in
flow/config.tcl (clock_port_buffers: rmii_clk, sg13g2_buf_16). The buffer is
placed inside the core next to the pin, legalized with every other cell
locked, and both nets are routed again. The long wire then hangs behind a
cell, which both sessions time alike.

5.3 Result
----------

The views were built from the final database of closing run F
(runs/signoff.rst) with ``make handoff`` (two sessions at a time, beside that
run's sign-off command, 27 minutes), and ``make handoff_check`` passed: the
abstract (2,189.76 x 1,691.76 um, 210 signal pins, 57 TopMetal1 supply
shapes) and all nine models. ``make handoff_check_fails`` rejected the moved
pin, the wrong-mode model and the missing model. The RMII figures in func
(model less flat, ns):

=====================  ======  ==============  ==============
Figure                 Corner  Run E           Run F
=====================  ======  ==============  ==============
rmii_a_tx_en setup     slow    -0.102          -0.002
rmii_a_txd[0] setup    slow    -0.103          -0.002
rmii_a_rx_er setup     slow    +0.174          +0.086
rmii_a_tx_en setup     typ     -0.073          -0.001
rmii_a_rx_er setup     typ     +0.119          +0.057
=====================  ======  ==============  ==============

The closest figure of the func models is now rmii_b_crs_dv hold at the slow
corner, +0.141 ns against its tolerance of 0.200 ns. In shift and capture the
closest figures stay within 4 ps of run E's (lane_tx_fwd_clk setup,
-0.068 ns in shift, and rmii_a_tx_en setup, -0.066 ns in capture, against
0.070 ns), since the scan_clk port net was left as it is.

The views were built again from the final database of closing run G
(runs/signoff.rst, section 3), the rebuild of run F from an empty build
folder, with ``make handoff`` (two sessions at a time, beside that run's
sign-off command, 11:24 to 11:53), and ``make handoff_check`` passed: the
abstract (2,189.76 x 1,691.76 um, 210 signal pins, 57 TopMetal1 supply
shapes) and all nine models, with the same closest figures as run F
(rmii_b_crs_dv hold +0.141 ns against 0.200 ns in func at the slow corner,
lane_tx_fwd_clk setup -0.068 ns in shift and rmii_a_tx_en setup -0.066 ns in
capture, against 0.070 ns).
``make handoff_check_fails`` rejected the moved pin, the wrong-mode model and
the missing model on run G's views (exit status 0).

6 Release run
=============

The views of release 1.0 were built from the final database of the release
run (runs/signoff.rst, section 5, commit 704bd65) with ``make handoff``, two
sessions at a time beside that run's sign-off command, from 23:13 to 23:44
(31 minutes): one views session (212 block pins including the two supplies,
226,007 instances in spey_gw.pg.v, three SPEF corners), nine flat sessions
and nine model sessions, each with one corner loaded. ``make handoff_check``
then passed, and ``make handoff_check_fails`` rejected its three bad inputs:

.. code-block:: text

   check_abstract: 2189.76 x 1691.76 um, 210 signal pins, 57 supply shapes on TopMetal1, obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1, 0 failures: PASS
   check_model func slow: 316 figures of 204 ports compared, 20 not carried by a model, 2 output hold figures optimistic, shared clock credit up to 0.0655 ns, worst against its tolerance rmii_b_crs_dv hold, +0.1412 ns against 0.1997 ns, 0 failures: PASS
   check_model func typ: ... rmii_b_crs_dv hold, +0.0971 ns against 0.1537 ns, 0 failures: PASS
   check_model func fast: ... rmii_b_crs_dv hold, +0.0685 ns against 0.1279 ns, 0 failures: PASS
   check_model shift slow: 198 figures of 204 ports compared, 4 not carried by a model, 3 output hold figures optimistic, ... lane_tx_fwd_clk setup, -0.0678 ns against 0.0700 ns, 0 failures: PASS
   check_model shift typ: ... rmii_a_txd[0] setup, -0.0532 ns against 0.0700 ns, 0 failures: PASS
   check_model shift fast: ... 0 output hold figures optimistic, ... s_axi_arready hold, +0.0669 ns against 0.0700 ns, 0 failures: PASS
   check_model capture slow: 250 figures of 204 ports compared, 70 not carried by a model, 3 output hold figures optimistic, ... rmii_a_tx_en setup, -0.0661 ns against 0.0700 ns, 0 failures: PASS
   check_model capture typ: ... rmii_a_txd[0] setup, -0.0532 ns against 0.0700 ns, 0 failures: PASS
   check_model capture fast: ... s_axi_arready hold, +0.0669 ns against 0.0700 ns, 0 failures: PASS
   handoff_check: PASS

   FAIL core_clk: placed Metal2 north 59420 1691040 59620 1691760, abstract Metal2 north 159420 1691040 159620 1691760
   check_abstract rejected the moved pin
   307 failing figures
   check_model rejected the shift model
   FAIL build/handoff/check/bad/missing.lib is missing
   check_model rejected the missing model

The closest figures are run G's (section 5.3). Two of them lie within 3 ps
of the allowance A: lane_tx_fwd_clk setup in shift at the slow corner
(0.068 ns) and s_axi_arready hold in shift and capture at the fast corner
(0.067 ns). The largest span S of a compared input figure is 4.12 ns
(scan_in[9] hold in shift at the slow corner, a derate term of 0.217 ns), and
the largest shared clock credit 0.066 ns (lane_tx_data[0] setup in func at
the slow corner); these come from a scratch script that applies the rules of
scripts/check_model.tcl to the views' figure files, outside the repository.

The ctrl clock pair slacks of the flat func sessions
(build/handoff/reference/clock_pairs_func_*.txt), in ns:

==================  ==================  ======  =======  ======
Launch              Capture             Slow    Typical  Fast
==================  ==================  ======  =======  ======
core_clk            ctrl_clk, setup     5.638   6.525    7.057
core_clk            ctrl_clk, hold      0.399   0.314    0.224
ctrl_clk            core_clk, setup     6.144   6.964    7.393
ctrl_clk            core_clk, hold      0.724   0.351    0.160
==================  ==================  ======  =======  ======

doc/integration.rst gives these views' figures to the chip team.

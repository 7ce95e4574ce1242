.. ============================================================================
.. signoff_first.rst  First full sign-off of spey_gw
.. ============================================================================

=================================
Run record: first full sign-off
=================================

1 Run
=====

``make signoff`` ran on the GDS of runs/routing.rst (final views from the routed
database) with the configuration of commit 21f1d4f. It ran the sign-off
command in the modes func, shift and capture at the slow, typical and fast
corners, then the project's own checks. The verdict was SIGNOFF FAIL: 24 checks passed,
slack, clocks, electrical and sdc failed, mutants stayed open (its row was the
only one in signoff/pending when the run started), and five had nothing to
judge. The rows for the four failed checks were written from this run. The run
took 63 minutes, most of it in the DRC deck with the kit's extra rules.

2 Results
=========

The table gives every check of the sign-off command with its result.

===========  ======  =========================================================
Check        Result  Detail
===========  ======  =========================================================
rebuilt      N/A     no [[rebuilt]] view is listed
frozen       N/A     the configuration freezes nothing
lock         PASS    2 of 2 items passed
design       PASS    14 of 14 items passed
bench        PASS    20 of 20 items passed
placement    PASS    3 of 3 items passed
size         PASS    2 of 2 items passed
structure    PASS    7 of 7 items passed
antenna      PASS    1 of 1 items passed
grid         PASS    7 of 7 items passed
equiv        PASS    6 of 6 items passed
coverage     PASS    3 of 3 items passed
parasitics   PASS    3 of 3 items passed
electrical   FAIL    12 of 28 items passed
slack        FAIL    46 of 57 items passed
corners      PASS    15 of 15 items passed
macros       PASS    19 of 19 items passed
exceptions   PASS    3 of 3 items passed
clocks       FAIL    20 of 24 items passed
constrained  PASS    26 of 26 items passed
sdc          FAIL    32 of 34 items passed
routing      PASS    6 of 6 items passed
crossings    PASS    18 of 18 items passed
power        PASS    7 of 7 items passed
lvs          PASS    13 of 13 items passed
rtl          PASS    6 of 6 items passed
gatesim      PASS    24 of 24 items passed
mutants      OPEN    1 of 2 items passed
ir           PASS    2 of 2 items passed
drc          PASS    3 of 3 items passed
levels       N/A     no macro is a hardened block with a gds and no netlist
goals        PASS    2 of 2 items passed
faults       N/A     no [[fault]] is listed for this run
record       N/A     20 figures were written to runs/signoff.csv, not compared
===========  ======  =========================================================

The project's own checks gave these results.

=====================================  ======  ==============================================
Check                                  Result  Figure
=====================================  ======  ==============================================
scan shift, final netlist              pass    16 chains, longest 596, 1,320 bits each
clock controller pulses                pass    two pulses at 8.333 and 10.0 ns per capture
four-state simulation after resets     pass    no control output unknown
insertion delay and skew, extracted    fail    core 3.435 ns (3.0), skew 0.589 ns (0.6);
                                               lane_tx_clk 1.918 / 0.377 ns, lane_rx_clk
                                               1.584 / 0.288 ns (2.7 / 0.5)
floorplan and scan check, final        pass    59.5% utilization without fill
=====================================  ======  ==============================================

3 What misses and why
=====================

Setup misses by 3.58 ns in func and 2.74 ns in capture at the slow corner, on
547 and 446 endpoints. The worst paths are weak gates (nor3_1, a22oi_1, xor2_1)
driving routed wires of up to 0.55 pF, with slews of up to 5.00 ns: the clock
gate enable that the register block's address decodes, the register read
multiplexer into u_regs.answer_rdata, and the time base, gate list and checksum
arithmetic. The same wires are the electrical misses (264 pins over the slew
limit, 123 over the load limit at the slow corner in func). Why the repair on global
routes left them unbuffered was not analysed. The timing ECO that repairs them
on the extracted wires left the core trunk nets open (runs/routing.rst,
section 5), so its views were not signed off.

Hold misses by 0.22 ns at the fast corner on 74 scan paths in shift and
capture (u_egress_b.u_gate.list_reply into the converter's stamp registers)
and by 0.05 ns on one data pin of the lane retry SRAM in every mode. Hold was
repaired in each mode on placement parasitics only.

The clocks check finds a clock pin slew of 265 ps at the typical corner on 20
registers of u_tsx behind one clock gate, and 1.215 ns of skew against 1.2 ns
between the lane transmit port registers in shift. The sdc check measures the
test-mode input window against the mean clock arrival at every corner, and the
window in the configuration had been written from the slow corner's arrival.
After the run the window was set to [5.0, 6.5] ns, which holds the constraints'
5 to 10 ns at every corner and in the early run, and ``signoff run --only sdc``
on the same views then passed all 34 items.

Mutants: 22 of 30 drawn are caught (bar 26) and 16 of 20 in control logic.
signoff/pending names the survivors.

4 Next
======

- An ECO that leaves the clock nets alone, with the repair on global routes in
  the two rounds that flow/route_global.tcl now runs (they have not yet run on
  this RTL).
- RTL timing work on the gate list arithmetic, the framers' checksums, the
  translator and the recovery threshold. A trial rework of those units
  (registered carries in the gate countdown, one XOR tree for each checksum
  bit, a range check beside the translator's adder, the threshold scaled from
  its own register) reached -0.27 ns at placement against -0.42 ns. It is not
  committed; a change to the frozen RTL needs this record as its reason.
- ABC maps for area (no delay target in flow/abc_delay.script), which turns
  parallel-prefix adders into ripple chains, and setup repair leaves chains of
  single-fanout buffers on short nets: both are flow changes to make and judge
  at placement.
- A test that reads RMII B's transmit frame count, for the surviving mutant.

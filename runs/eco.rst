.. ============================================================================
.. eco.rst  Timing ECO stage on the routed database
.. ============================================================================

=====================================
Run record: timing ECO on the routing
=====================================

1 Run
=====

The timing ECO is the stage between detailed routing and finish:
``make eco`` builds build/flow/8_eco.odb from 8_route.odb with flow/extract.tcl
and flow/eco.tcl, and FINISH_FROM=8_eco takes the final views from it
(the default is 8_route until the stage passes, section 6.6). The first run
recorded here started from the routed database of
runs/routing.rst (frozen RTL of commit 6fcc22c), copied into a build folder of
its own, with ``make -o build/flow/8_route.odb build/flow/8_eco.odb`` at four
threads, on the scripts of commit df7e6ad. The stage took 43 minutes: 41 s to
extract the routed database, 38 minutes to repair and route (two detailed
routes of about 15 minutes each), 40 s to extract the result and 3 minutes for
the read-back check. The check failed, so make left no 8_eco.odb (section 4).

2 Cause
=======

The earlier ECO (runs/routing.rst, section 5) timed func alone on a nominal
extraction, destroyed the wires of every net on a cell that it had touched,
the clock trunk nets included, and left those nets open. Hold had been
repaired on placement parasitics only, and the routed database missed hold in
every mode.

The 74 scan paths that missed by 0.22 ns at the fast corner in shift and
capture run from u_egress_b.u_gate.list_reply straight into the SCD pins of
the converter's stamp registers (u_conv.u_eth_to_lane_a.stamp), with no gate
between them. The chain is stitched by location, and the two ends sit on
different branches of the core tree. The launching register is on an
ungated branch and is clocked at 1.486 ns. The stamp registers sit behind a
clock gate (_228924_, sg13g2_slgcp_1) with two buffer levels after it and a
long leaf wire (0.167 ns of slew at the pin), and are clocked at 1.924 ns. The
0.44 ns of skew is more than the 0.13 ns of clock-to-Q plus the 0.05 ns of
hold uncertainty. At placement the leaf wires behind the gate were estimated
shorter, so the hold repair with its 0.10 ns margin saw no miss.

The lane retry SRAM's data pin (u_lane.u_retry_buffer.u_macro/A_DIN[6]) has a
Liberty hold time of 0.369 ns at the fast corner, where a register needs about
0.03 ns. Its data comes from u_lane.u_tx.page_data_q[6] through two buffers
that placement added (place29014, place29013), and arrives 0.35 ns after a
clock edge that reaches the macro 5 ps after the register. The margin of
0.10 ns at placement did not cover the routed wire, so the pin missed by
0.044 ns at the fast corner and 0.046 ns at the slow one, in every mode.

3 Fix
=====

Both corners are extracted in a session of their own (flow/extract.tcl) with
the platform's rules. Sign-off keeps the nominal wire resistance and scales
capacitance by 1.12 at the slow corner and 0.88 at the fast one, and the
stage does the same (adjust_rc). The three modes are then loaded into one
session as six scenes, one for each mode and corner, each with its own SPEF.
A merged constraint set was not possible, because func holds test_mode and
scan_en at 0 and shift at 1, and the modes create the same clocks on the
same ports with different periods. Sessions for one mode each, in turn, would
time the nets that the previous session changed without wires. In one session
``repair_timing`` sees every mode at once, so a hold buffer for shift cannot
take setup margin from capture unseen. The session's figures before repair
equal the sign-off command's on the same routed database to the picosecond
(table in section 4).

Every net that is a clock net in any mode (3,343) and every cell on one
(12,670, drivers and sinks) is recorded. Clock nets and the cells that drive
them are set dont_touch. Registers and macros are held by making their
masters dont_use instead, because the resizer stops with RSZ-3006 where a
buffer would go before a dont_touch load pin. The stage then:

- repairs slew and capacitance with 10% margin and setup at the slow corner
  with 0.1 ns of margin, on the worst endpoint for 10 iterations;
- repairs hold at both corners in all three modes with 0.05 ns of margin,
  keeping the setup margin;
- locks every cell that is neither new nor resized around
  ``detailed_placement``;
- destroys the wires of nets whose pins changed or moved, never of a clock
  net, and routes them with ``global_route -start_incremental`` and
  ``-end_incremental`` and ``detailed_route``, with antenna repair if the
  check finds a violation;
- writes 8_eco_unchecked.odb.

The make rule then extracts that database again and reads it in a fresh
session, which times every mode and corner, compares every recorded clock
cell (master, place, orientation) and clock net (pins, wires), and lists any
clock net that extraction annotates only in part, as an open net is. The
database is renamed to 8_eco.odb only if none changed.

4 Results
=========

The repair session read the routed database with its own extraction and
timed it before any change. Its figures equal the sign-off command's on the
routed views (runs/signoff_first.rst) in every mode and corner, to the picosecond.

``repair_design`` inserted 101 buffers and resized 37 cells on 276 nets (129
slew, 34 fanout and 153 capacitance violations found with the margin). The
setup repair resized 5 cells and swapped pins on 4 (RSZ-0062: not every
violation repaired). The hold repair found 184 endpoints under the 0.05 ns
margin in the six scenes and inserted 256 hold buffers. Of 80,026 cells, 500
were new or resized. Legalisation moved them by 125.5 um at most, and 825
nets were routed again. The first detailed route went from 6,384 violations
after its first pass to none. The antenna check then found 25 nets, and
``repair_antennas`` inserted 67 diodes and 4 jumpers (on 2 nets) before a
second detailed route.

The table gives the worst slack of each mode and corner (ns) from the
stage's report (build/flow/reports/eco_summary.rpt): before repair, as the
repair estimated it with placement parasitics on the changed nets, and after
routing, from the fresh session on the new extraction.

=======  ======  ============  ==========  ===========  ===========  =========  ==========
Mode     Corner  Setup before  Setup est.  Setup after  Hold before  Hold est.  Hold after
=======  ======  ============  ==========  ===========  ===========  =========  ==========
func     slow    -3.581        -1.905      -2.926       -0.046       0.119      0.024
func     fast    2.367         2.367       2.366        -0.044       0.053      -0.024
capture  slow    -2.741        -1.905      -2.926       -0.046       0.119      0.025
capture  fast    4.407         4.418       4.327        -0.217       0.050      -0.024
shift    slow    6.956         6.956       6.956        -0.046       0.119      0.025
shift    fast    7.622         7.622       7.622        -0.217       0.050      -0.024
=======  ======  ============  ==========  ===========  ===========  =========  ==========

Hold improved from -0.217 to -0.024 ns at the fast corner in shift and
capture and from -0.046 to +0.024 ns at the slow corner, but still misses by
0.024 ns at the fast corner in every mode. Setup at the slow corner went
from -3.581 to -2.926 ns in func and from -2.741 to -2.926 ns in capture. The
repair's estimate (-1.905 ns) was not kept: the changed nets were timed on
placement parasitics, which the routed wires exceed, as in the earlier ECO.

The read-back check failed, as it must on a changed clock network:

.. code-block:: text

   clock_failures                  2
   eco: FAIL clock net clock_trunk_net_1 is not fully annotated
   eco: FAIL clock net net35025 is not fully annotated
   Error: eco.tcl, 136 eco: 2 clock nets or cells changed

No clock cell moved or changed, and no clock net lost a pin or its wires.
The same check on the routed database (ECO_OUTPUT=build/flow/8_route.odb with
its own extraction) gave clock_failures 0 and no partly annotated driver, but
then stopped on a ``return`` outside a procedure, which is now ``exit 0``.
The stage destroyed no wire of a clock net, so the two core trunk nets on
either side of the wire buffer (the same two that the earlier ECO left open)
were opened by the incremental detailed route or the antenna repair around
them. The trunk nets carry the tree's non-default rule (double width and
spacing).



5 Unchecked and open
====================

- Setup still misses at the slow corner in func and capture. The repair
  works on the worst endpoint only, for 10 iterations, because with six
  scenes a repair of all 717 failing endpoints had not ended its first pass
  after 15 minutes. The remaining paths (register read multiplexer, clock
  gate enables, time base and gate list arithmetic) are RTL and synthesis
  work.
- The ECO times the slow and fast corners only. Typical, where the routed
  database missed hold by 0.154 ns in shift and capture, is left to the
  sign-off command.
- The electrical item port_buffers (91 ports that meet logic with no buffer)
  is not repaired by this stage, and the clock pin slew and port register
  skew misses belong to the clock structure, which the stage holds as it is.
- The clock check compares every clock cell and each clock net's pins and
  the presence of its wires, and finds opens from the extraction. It does
  not compare the wires' shapes, since the router may move a clock wire.
- Antenna check and repair ran inside the stage. DRC and LVS of the GDS were
  not run on this database.
- The sign-off command was not run on views from this ECO, because the
  stage failed its clock check and no 8_eco.odb was written. The figures
  above are the stage's own, on extraction scaled as sign-off scales it, and
  its figures before repair equal sign-off's.
- The trunk nets must be held through the incremental route. Ideas not yet
  tried: route the touched nets in a session where the trunk nets are made
  special, with their shapes as special wires, and splice the result back
  (the DEF route), or destroy and route the two trunk nets again with their
  rule as the last step and check them.
- Hold needs a margin above 0.05 ns on the extracted wires, or a second
  round, since the routed wires of the hold buffers took 0.07 ns back.

6 Run on the closing database
=============================

6.1 Run
-------

The stage was run on copies of the closing run's routed database
(runs/signoff.rst) in a build folder of its own, at six threads pinned to six
cores. The runs were:

- the scripts of release 1.0 with a database written after each routing step,
  which reproduced the failure (section 6.2) and took 29 min 22 s for the
  repair session (two detailed routes of about 11 and 10 minutes);
- the reroute of the open clock net alone on that run's result, followed by
  extraction and the read-back check (section 6.3);
- two runs of ``make -o build/flow/8_route.odb build/flow/8_eco.odb`` with
  larger hold margins, which stopped in the repair session (section 6.4);
- the same make command on commit 7ac19e0 (hold margin 0.05 ns with the fix),
  started at the end of the work, whose outcome section 6.6 gives.

6.2 Cause
---------

The first run's read-back check failed on one clock net:

.. code-block:: text

   after      func     slow       -1.893     -0.199
   clock_failures                  1
   eco: FAIL clock net net51397 is not fully annotated
   Error: eco.tcl, 138 eco: 1 clock nets or cells changed

net51397 is the core trunk net from the wire buffer wire51397 to the trunk
buffer clock_trunk_1. It carries the tree's non-default rule (clock_trunk,
double width and spacing), and is the net that the first ECO's database
called net35025. Every clock net (4,313) was tested for an open (section 6.3)
on the database written before the incremental global route and after each
routing step:

=============================  ====================
Database                       Open clock nets
=============================  ====================
8_route.odb                    none
before global routing          none
after first detailed route     net51397
after antenna repair           net51397
after second detailed route    net51397
=============================  ====================

The first detailed route opened the net. The antenna repair (one net, four
diodes) and the second detailed route left it as it was. clock_trunk_net_1
stayed connected on this database. The net's wires (odb, coordinates in um)
were:

=========================  ===============================  ===============================
Wire                       8_route.odb                      after first detailed route
=========================  ===============================  ===============================
Metal4 at x 631.68         y 932.40 to 1,123.20             y 932.40 to 1,159.20
Metal4 jog to x 632.16     at y 1,123.20                    at y 1,159.20
Metal4 at x 632.16         y 1,123.20 to 1,189.86           none
=========================  ===============================  ===============================

The router rerouted the part of the trunk that holds its jog, moved the jog
36 um north, and did not put back the segment from the jog up to the wire
buffer's Metal3 and Metal2 stub. The net was left in two parts, 30.66 um
apart on Metal4: 14 shapes with clock_trunk_1/A and 11 with wire51397/X. The
stage had destroyed no clock wire, and the net was dont_touch. The router
rewires clock nets near the changed cells regardless.

6.3 Fix
-------

After routing and antenna repair the stage tests every clock net for an open.
It collects the net's wire shapes (each segment, and both metal layers of each
via) and the pin shapes of its instance and port terminals, joins shapes that
touch on one layer, and takes the net as open if its pins fall into more than
one joined set. Every open clock net loses its wires and is routed again on
its own (``global_route -start_incremental``, ``odb::dbWire_destroy``,
``global_route -end_incremental``, ``detailed_route``), and the test is
repeated, for three rounds at most. The stage fails if a clock net is still
open after them. The read-back check is unchanged: the result is extracted in
a fresh session, which fails on a changed or partly annotated clock net.

The test agreed with the extraction check on every database that it was run
on. It found no open clock net on the routed database of the first ECO, and
exactly clock_trunk_net_1 and net35025 on that ECO's failed
8_eco_unchecked.odb, the two nets of section 4. On the first run here it found
exactly net51397. It takes about 5 s for the 4,313 clock nets.

The reroute was tried alone on the first run's database. One round routed
net51397 again in 696 s, most of it the detailed router's setup over the whole
block, with no router or antenna violation. The read-back check then passed
(clock_failures 0, no partly annotated driver).

The router may also move a clock wire and keep it connected. The check allows
that, since it compares each clock net's pins and the presence of its wires,
not their shapes. The stage counts such nets (clock_nets_rewired in its
report). A moved trunk wire changes the clock arrival, which only the new
extraction shows.

Hold came out short of the repair's estimate on that mended database. The
repair had reached +0.050 ns at the fast and slow corners with a margin of
0.05 ns, and the fresh session read -0.107 ns at the slow corner in func
(u_regs.answer_error to u_regs.s_axi_rresp[1], core to control clock, one
hold buffer on the path), -0.088 ns at the fast corner, and -0.042 and
-0.080 ns in shift and capture (SRAM data pins). The typical corner, which the
sign-off command judges too, read -0.087 ns in func. The stage therefore
repairs and reports the typical corner as well, with the extraction at
nominal capacitance, and the hold margin was raised.

6.4 Hold margin
---------------

With a margin of 0.20 ns the hold repair found 4,853 endpoints under the
margin in the nine scenes and stopped after about ten minutes:

.. code-block:: text

   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_tsx.u_select.access_select$_DFF_PN0_/Q'.

That register drives the enables (GATE) of clock gate _108145_ and its copy,
whose hold slack at the fast corner is 0.16 ns, under the margin. Clock gates
were held by dont_touch, so the resizer had no load left to buffer. They are
now held by their masters (dont_use), as registers and macros were before,
which leaves their enable nets open to repair while the gates keep their
master and place.

With a margin of 0.15 ns the repair passed (1,259 endpoints, 65 hold buffers
and 12 resized cells, 1,394 cells new or resized, 2,618 nets routed again),
and estimated hold at +0.150 ns or more in every scene. The first detailed
route went from 7,276 violations to none in nine passes, and the antenna check
then found 9 nets. One of them was a leaf clock net that the router had
rewired, and the antenna repair stopped on it:

.. code-block:: text

   [INFO GRT-0012] Found 9 antenna violations.
   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net clknet_leaf_543_clock_trunk_net_1
   Error: eco.tcl, 387 ODB-0373

A diode there would change the clock net's pins, which the read-back check
rejects, so the stage has no repair for an antenna violation on a clock net
yet. The margin is back at 0.05 ns, with which the first run changed 135
cells and no clock net broke the antenna rule.

6.5 Results
-----------

The table gives the worst slack of each mode and corner (ns) from the stage's
report for the first run with its open net routed again: before repair, as the
repair estimated it, and after, from the fresh session on the new extraction.
That run timed the slow and fast corners only, so the typical corner has no
estimate, and its figures before repair are those of the later run's session
on the same database. The figures before repair equal the sign-off command's
on the closing run (hold -0.241, -0.151 and -0.125 ns in func) to the
picosecond.

=======  ======  ============  ==========  ===========  ===========  =========  ==========
Mode     Corner  Setup before  Setup est.  Setup after  Hold before  Hold est.  Hold after
=======  ======  ============  ==========  ===========  ===========  =========  ==========
func     slow    -1.964        -1.951      -1.893       -0.241       0.052      -0.107
func     typ     0.665         -           0.668        -0.151       -          -0.087
func     fast    1.537         1.537       1.538        -0.125       0.050      -0.088
capture  slow    -1.964        -1.951      -1.893       -0.166       0.052      -0.042
capture  typ     1.882         -           1.910        -0.126       -          -0.040
capture  fast    4.049         4.042       4.062        -0.101       0.050      -0.080
shift    slow    6.963         6.963       6.963        -0.166       0.051      -0.042
shift    typ     7.390         -           7.390        -0.126       -          -0.040
shift    fast    7.624         7.624       7.624        -0.101       0.050      -0.080
=======  ======  ============  ==========  ===========  ===========  =========  ==========

The clock check passed, and setup improved from -1.964 to -1.893 ns. Hold
improved in every mode and corner but still misses, by up to 0.107 ns at the
slow corner in func, 0.088 ns at the fast corner and 0.087 ns at the typical
one. The repair changed 135 cells (11 buffers from repair_design, 5 from the
setup repair, 3 resized cells, the rest hold buffers for 148 endpoints) and
routed 265 nets again. The first
detailed route went from 1,424 violations to none in four passes, the antenna
repair put 4 diodes on one net, the second route ended with none, and one
reroute round mended net51397.

6.6 Unchecked and open
----------------------

- Hold is not met. The stage needs a margin well above 0.05 ns, which in turn
  changes enough cells for the router to rewire clock nets into antenna
  violations (section 6.4). Clock nets with an antenna violation must be
  routed again like open ones, or the check must name the diodes that it
  accepts on a clock net, before the margin can rise.
- The last run (commit 7ac19e0, margin 0.05 ns with the typical corner and the
  clock gates held by their masters) had not ended when this record was
  written. Its repair found the same 148 hold endpoints and changed the same
  135 cells as the first run, so the typical corner added no endpoint at this
  margin. After its two detailed routes the stage reported that the router
  had rewired 17 clock nets and left net51397 open again, and it started its
  reroute round. The stage has therefore not yet passed in one make run, and
  FINISH_FROM still defaults to 8_route. The pass in section 6.5 was made in
  two sessions (the repair and routing, then the reroute of net51397 alone),
  which the stage now does in one.
- The sign-off command was not run on views from this database.
- The open test is the stage's own. It agreed with the extraction check on
  every database named in section 6.3, and the read-back check stays the
  judge.
- The clock check compares pins and the presence of wires, so a clock wire
  that the router moves and keeps connected passes it (16 of the 17 rewired
  clock nets of the last run, before its reroute round).
- DRC and LVS of a GDS from this database were not run.

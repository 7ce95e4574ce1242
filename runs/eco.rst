.. ============================================================================
.. eco.rst  Timing ECO stage on the routed database
.. ============================================================================

=====================================
Run record: timing ECO on the routing
=====================================

1 Run
=====

The timing ECO is the stage between detailed routing and finish:
``make`` builds build/flow/8_eco.odb from 8_route.odb with flow/extract.tcl and
flow/eco.tcl, and the final views are taken from it (FINISH_FROM defaults to
8_eco). The run recorded here started from the routed database of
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

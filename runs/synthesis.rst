.. ============================================================================
.. synthesis.rst  ABC mapping for delay
.. ============================================================================

==============================
Run record: mapping for delay
==============================

1 Run
=====

Synthesis builds adders as Han-Carlson prefix networks (flow/synth.tcl) and
then maps the whole flat netlist with one ABC script (flow/abc_delay.script).
The first full sign-off left the time base, the gate list arithmetic, the
translator and the framer checksums among the worst paths, and the placement
record of the RTL rework found ripple chains where the prefix networks should
have been. This record gives the cause and the script now in the flow.

The small case tests/cases/adder_depth.sv holds a registered 33-bit sum beside
a registered 64 x 64 product, so that the sum is not the deepest logic of the
module. ``make adder_depth`` maps it as synthesis does and counts the cells
between the launching flops and the sum's top bit at the slow corner; it
fails above 20 cells. ``make adder_depth_fails`` shows that it rejects the same
sum written as a ripple chain (tests/cases/adder_ripple.sv, 65 cells) and a
missing source. The full-design figures come from flow/synth.tcl on the frozen
RTL with each script in turn.

2 Cause
=======

The script was the usual area script: strash, dch, map, then buffer, upsize
and dnsize with Liberty wire loads (-c). Three things went wrong together.

- Yosys fills the delay target {D} only into its own scripts, so the script
  file never saw the core period.
- With wire loads, ABC chose the library's 100k table and put the critical
  path of the netlist at 1,735 ns, so no target could have been met and sizing
  worked for area alone:

  ::

     ABC: WireLoad = "100k"  Gates =  49461 ( 13.9 %)   Cap =103.7 ff (  0.0 %)   Area =   444629.44 (100.0 %)   Delay =1735242.25 ps  (  3.7 %)

- The mapper's area recovery relaxes every path towards the deepest one, and
  the structural choices that dch computes let it rebuild the prefix network
  as a chain of a21oi cells. In the adder case the sum's top bit lay 29 cells
  and 4.76 ns behind its flops, 16 of them a21oi in series.

3 Fix
=====

The script now maps with structural choices but without the area script's
delay bias (map instead of map -B 0.9), sizes without wire loads, and sizes
against the core period (upsize and dnsize -D 8333, filled in by
flow/synth.tcl into a run-time copy). The table gives the adder case, the token
allocator of the converter alone (the deepest logic of the design, mapped and
timed without wires), and the full design for each script tried.

=============================  =======  =======  =======  ========  ========  ==========  ==========
Script                         Sum      Sum      Token    Token     ABC       ABC area    Chip area
                               cells    (ns)     levels   (ns)      delay                 (um2)
                                                                    (ns)      (um2)
=============================  =======  =======  =======  ========  ========  ==========  ==========
first pass, wire loads         29       4.76     -        -         1,735     444,629     2,310,143
map -B 0.9, -D sizing          29       4.76     52       6.59      6.84      461,489     1,757,295
&nf -D, -D sizing              26       4.80     -        -         7.65      439,890     1,735,697
map -D, -D sizing              32       5.29     -        -         -         -           -
map -r (no recovery)           12       1.68     -        -         -         -           3,036,674
no dch, -D sizing              8        1.84     66       8.28      8.02      584,674     1,882,763
balance, map -B 0.9            35       4.75     52       6.71      -         -           -
map, -D sizing (used)          19       3.32     37       7.13      -         -           1,759,053
=============================  =======  =======  =======  ========  ========  ==========  ==========

Every script but "no dch" computes structural choices (dch) before mapping,
and every one but the first pass sizes without wire loads. ABC delay and area
are ABC's own figures after sizing, for the whole design.
Chip area is Yosys's, with the macros and with the buffers that ABC adds and
the floorplan step removes again. The map -r row was run with wire loads. The rows from "no dch" down were
synthesized from the reworked RTL (runs/rtl_timing.rst), the others from the
frozen RTL, which has 43 fewer flops and otherwise the same units.

Without structural choices the sum kept its prefix network (8 cells), but the
rest of the logic mapped almost as Yosys left it: the token allocator grew
from 52 to 66 levels, and a placement of the whole design with that script
started timing repair at -9.74 ns. Two placements of the reworked RTL, with
the flow of runs/parasitics.rst, then compared the first-pass script with the
one used, at the start of setup repair (func, ideal clocks, slow corner):

==========================  ===========  ===========  ===============  ==========
Script                      WNS (ns)     TNS (ns)     Worst endpoint   Cell (um2)
==========================  ===========  ===========  ===============  ==========
first pass                  -7.40        -1,252.8     framer stamp     1,068,883
map, -D sizing (used)       -4.52        -712.0       token count      1,072,668
==========================  ===========  ===========  ===============  ==========

Cell area is at the floorplan, after the floorplan step removed ABC's buffers.

4 Not checked
=============

The depth check runs on the small case, not on the design's own adders, and
its bar of 20 cells is met with one cell to spare. The scripts were compared
at placement only as the second table gives; the others were judged by ABC's
figures and the two small cases. The token allocator's figures come from a
scratch synthesis of that module alone, which is not committed.

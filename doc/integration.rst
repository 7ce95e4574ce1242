.. ============================================================================
.. integration.rst  Integration notes of spey_gw for chip assembly
.. ============================================================================

================================
spey_gw integration notes
================================

1 Block
=======

spey_gw is one flat hardened block of 2,189.76 x 1,691.76 um in IHP SG13G2,
with eight SRAM macros of the kit. Its signals are routed on Metal1 to Metal5,
its supply grid ends on TopMetal1, and TopMetal2 is left to the chip. The
functions, clocks and registers are specified in the specification and the
interface description of this repository.

These notes describe release 2.3, and section 11 gives what it changes for
the chip against the earlier releases. Release 2.3 has the RTL, constraints,
floorplan, pin places and supply grid of release 2.2, whose GDS breaks the
kit's antenna rule at three SRAM address inputs (section 11.1). It was laid
out again from synthesis with two more flow stages, which protect the macro
pins against antenna damage (specification, section 8). Between the clock
tree and global routing, the diode stage places an antenna diode
(sg13g2_antennanp) within 40 um of every macro input but the clock pins,
outside the 10 um macro halo, and beside every gate that a macro output
drives. The area stage, the last of the flow, gives a diode to each macro pin
or driven gate that is still without one, lets tied macro inputs share tie
cells, and takes signal buffers with setup slack to spare one drive size down
(section 11.1). A check of the project, ``make antenna_strict``, measures the
antenna ratios on the final GDS with the SRAM layouts.

Except for those listed in section 11.1, the figures of sections 1 to 10 were
restated from release 2.3's release run (run record "Release 2.3 layout
run"), and each names its source: ``make integration_figures`` on its final
database (die, pins, supply straps and rows), the scan chain report of its
final netlist, the sign-off command's report of that run
(build/signoff/spey_gw/report.json) and the outputs of its checks, the
project's own checks that ``make signoff`` ran after it, and the views, built
by ``make handoff`` from a copy of its final database and read back by
``make handoff_check``.

1.1 Views
---------

``make handoff`` writes the views below into build/handoff from the final
database of the flow (build/flow/final, or the files named by HANDOFF_DB and
HANDOFF_GDS). Each timing session loads one corner, and at most two sessions
run at a time.

==================================  ==============================================================
File                                Contents
==================================  ==============================================================
spey_gw.gds                         Layout as signed off, a copy of the final GDS
spey_gw.lef                         Abstract: size, pins, TopMetal1 supply pins, obstructions
spey_gw_MODE_CORNER.lib             Timing model for func, shift and capture at slow, typ and fast
spey_gw.v                           Final netlist without supply pins and without physical cells
spey_gw.pg.v                        Final netlist with supply pins and every instance of the GDS
spey_gw_CORNER.spef                 Parasitics at the slow, typ and fast extraction corners
spey_gw_MODE_CORNER.sdc             Constraints as applied to the final netlist at each corner, with
                                    the reason of each exception as its comment; the port delays
                                    name the register at the mean clock arrival, which differs
                                    between corners
constraints/\*.sdc                  Source constraints, with the reason beside each exception
reference/                          Flat port figures and port constraints for the model check
==================================  ==============================================================

``make handoff_check`` reads the views back (section 9.3), and
``make handoff_check_fails`` shows that the check rejects bad views.

2 Pins
======

2.1 Placement
-------------

Every signal pin lies on the block edge, on Metal2 on the north and south edges
(0.20 x 0.72 um) and on Metal3 on the west and east edges (0.72 x 0.20 um). The
table gives each interface with its side and the span of its pins along that
edge, measured at the pin centres from the west end of a horizontal edge or
the south end of a vertical one (``make integration_figures`` on the final
database of release 2.3's release run, 210 signal ports).

======================================  ======  =======  ===================
Ports                                   Side    Layer    Span (um)
======================================  ======  =======  ===================
core_clk                                north   Metal2   59.52
core_rst_n                              north   Metal2   129.60
ctrl_clk, ctrl_rst_n, irq, s_axi_*      north   Metal2   1,034.88 to 1,334.40
lane_tx_clk                             west    Metal3   783.72
lane_rst_n, lane_rx_clk, lane_rx_*,     west    Metal3   829.92 to 861.00
lane_tx_data, lane_tx_k
lane_tx_fwd_clk                         west    Metal3   1,277.64
rmii_clk, rmii_rst_n, rmii_a_*,         east    Metal3   839.16 to 851.76
rmii_b_*
scan_clk, scan_en, scan_in, test_mode   south   Metal2   756.48 to 773.76
scan_out                                south   Metal2   1,087.68 to 1,102.08
======================================  ======  =======  ===================

core_clk enters at the northwest corner, 59.5 um from the west edge, next to
the core clock controller. lane_tx_fwd_clk leaves about 420 um north of the
lane transmit data, so the chip's wires to the SerDes must be matched from
those pins (section 4.3). Exact positions are in spey_gw.lef.

2.2 Loads and drivers
---------------------

The block was signed off with every input driven by sg13g2_buf_4 and every
output loaded with 10 fF. The models give each pin's capacitance, which
includes the block's own wire to its first cell.

The ready outputs depend combinationally on the valid inputs within the same
ctrl_clk cycle: s_axi_awready on s_axi_wvalid, s_axi_wready on s_axi_awvalid,
and s_axi_arready on s_axi_awvalid and s_axi_arvalid. The models carry these
arcs. Such a path takes the AXI budget of 6.7 ns at each end, and the flat run
meets it with 2.00 ns to spare in func at the slow corner (s_axi_awvalid to
s_axi_arready, the flat port figures of release 2.3's views,
build/handoff/reference/ports_func_slow.txt).

3 Supply
========

3.1 Hookup
----------

VDD and VSS are pins of the block on TopMetal1: upright straps 2.2 um wide,
28 of VDD and 29 of VSS, each net at a pitch of 75.6 um and the two nets
37.8 um apart, the first VSS strap at x = 28.98 um and the first VDD strap at
x = 66.78 um, from y = 11.1 um to y = 1,679.0 um on VDD and from y = 10.7 um
to y = 1,678.5 um on VSS (``make integration_figures`` on the final database
of release 2.3's release run). The block has no TopMetal2. The chip must cover
the block with horizontal TopMetal2 straps, one of each net every 150 um, VDD
and VSS 75 um apart, and join them to the block's straps where the same nets
cross (TopVia2 arrays). The block's grid joins TopMetal1 to the Metal5 straps, which
also cross the SRAMs' Metal4 supply pins, and Metal1 rails carry the cells.

3.2 Drop
--------

The static IR drop of the block was analysed with the supply fed at the
crossings of 3.1, at the TopMetal1 strap centre lines: 308 points on VDD at
y = 48.84 + 150 k um and 319 points on VSS at y = 123.84 + 150 k um, for
k = 0 to 10. signoff/spey_gw.sources.toml lists them, written by
scripts/power_sources.tcl (``make power_sources``). In release 2.3's release
run the sign-off command's workload run (test=workload, func, typical corner)
gave 60.6 mW, of which 46.0 mW in the clock network, and its static analysis
gave a drop of 0.11% on VDD (1.33 mV) and 0.16% on VSS (1.90 mV), from the
run's report (build/signoff/spey_gw/report.json).

The specification's limit of 2.5% per rail is the block's share of the drop:
it is counted from these feed points to the cells. The drop of the chip's grid
from its pads to the feed points adds to it, and the chip's own budget must
hold that part. A chip grid with fewer or other crossings than 3.1 changes the
block's figure, and the analysis must then be run again with those points.
The analysis sees the SRAMs only at their supply pins, so the drop inside a
macro is not counted.

4 Clocks
========

4.1 Clocks by mode
------------------

Each clock enters on the port of its name. The table gives the source the
block expects and the modes in which the clock is timed.

============  ===========  ===================================================  =====================
Clock         Period (ns)  Source                                               Timed in modes
============  ===========  ===================================================  =====================
core_clk      8.333        Chip clock pad                                       func, capture
ctrl_clk      16.667       Chip divider from core_clk, 2:1, in phase            func
lane_tx_clk   10.0         SerDes reference, asynchronous, forwarded with data  func, capture
lane_rx_clk   10.0         SerDes recovered clock, asynchronous                 func
rmii_clk      20.0         Board oscillator of both PHYs, asynchronous          func
scan_clk      40.0         Tester                                               shift, capture
============  ===========  ===================================================  =====================

core_clk and lane_tx_clk run in every mode, because the clock controllers and
their reset synchronizers stay on them in shift. scan_clk is the shift clock:
in shift every scanned register runs on it and the functional clocks reach no
register, and in capture it gives only the slow domain's capture pulse, at
shift speed.

The insertion delays from the port to the register clock pins at the slow
corner, in func, from the extracted routed database, are given below. The
chip's tree must allow for them. The 18 clock pins of the clock controllers
and their reset synchronizers are not counted (the script of ``make
clock_report_final``, scripts/clock_report.tcl, on the final database of
release 2.3's release run, with its own extraction of the routed wires).

============  =======  ==========  ==========  ==========  ==========
Clock         Sinks    Min (ns)    Mean (ns)   Max (ns)    Skew (ns)
============  =======  ==========  ==========  ==========  ==========
core_clk      7,758    2.183       2.382       2.616       0.434
ctrl_clk      98       2.195       2.351       2.411       0.217
lane_tx_clk   715      1.195       1.417       1.534       0.339
lane_rx_clk   470      1.143       1.394       1.499       0.356
rmii_clk      299      1.477       1.639       1.873       0.396
============  =======  ==========  ==========  ==========  ==========

The sign-off command's mean arrival at the registers of each clock in func,
with the controllers' clock pins counted, is given below in ns (its timing
checks in release 2.3's release run, the mean of the sink arrivals in
build/signoff/spey_gw/timing/func).

============  ==========  ==========  ==========
Clock         Slow        Typical     Fast
============  ==========  ==========  ==========
core_clk      2.332       1.531       1.067
ctrl_clk      2.276       1.431       0.966
lane_tx_clk   1.373       0.864       0.573
lane_rx_clk   1.378       0.856       0.560
rmii_clk      1.626       1.078       0.758
============  ==========  ==========  ==========

4.2 ctrl_clk
------------

The block times paths between core_clk and ctrl_clk as synchronous, with
ctrl_clk a generated clock of core_clk divided by two, so every rising edge of
ctrl_clk must meet a rising edge of core_clk at the block pins. Inside the
block ctrl_clk is delayed to about the core tree's mean insertion (2.351
against 2.382 ns in the table of section 4.1).

The skew that the chip may allow between the two pins follows from the worst
slack of the paths between the two clocks, given below for func mode from
the flat sessions of ``make handoff`` on release 2.3's views
(build/handoff/reference/clock_pairs_func_*.txt).
The slacks already hold the constraints' clock uncertainty (0.25 ns setup,
0.05 ns hold).

==================  ==================  ==============  ==============  ==============
Launch              Capture             Slow (ns)       Typical (ns)    Fast (ns)
==================  ==================  ==============  ==============  ==============
core_clk            ctrl_clk, setup     6.168           6.830           7.239
core_clk            ctrl_clk, hold      0.498           0.354           0.235
ctrl_clk            core_clk, setup     5.239           6.421           7.049
ctrl_clk            core_clk, hold      0.588           0.257           0.099
==================  ==================  ==============  ==============  ==============

A ctrl_clk edge that reaches its pin s later than the matching core_clk edge
adds s to the core-to-ctrl setup and ctrl-to-core hold slacks and takes s
from the other two. The allowed window is therefore::

    -min(6.168, 0.099) = -0.099 ns  <=  s  <=  min(0.235, 5.239) = +0.235 ns

The window is -0.099 ns to +0.235 ns, bounded by the two hold slacks at the
fast corner. The edges must meet at the block pins within it at every
corner.

4.3 Forwarded lane clock
------------------------

lane_tx_clk leaves again as lane_tx_fwd_clk, and the lane transmit data leave
on its rising edge. The block's constraints declare lane_tx_fwd_clk a
generated clock on its output pin, and the output delay of 4.5 ns on
lane_tx_data and lane_tx_k counts from that pin. The models carry the
forwarded clock as a combinational arc from lane_tx_clk (section 9.1), so the
chip declares the generated clock on the block pin or at its pad.

The forwarded clock is the output of the lane clock controller u_occ_lane.
It therefore carries scan_clk in shift and the controller's two pulses in
capture, and the models of those modes give its arc from scan_clk and from
lane_tx_clk.

4.4 Asynchronous clocks
-----------------------

lane_rx_clk, lane_tx_clk and rmii_clk have no phase relation to core_clk or to
each other. Every crossing between them is a two-flop synchronizer or a
Gray-coded FIFO, bounded inside the block (constraints/spey_gw_crossings.sdc),
so the chip needs no relation between them. Receive data are sampled on
lane_rx_clk and rmii_clk at the pins with the input delays of the interface
description.

5 Resets
========

The four resets are asynchronous, active low, and released through a
synchronizer in every domain that each one resets. They can be asserted and
released in any order, and each one alone has the effect given below. A
release takes effect in a domain two edges of its clock later, since it
passes a two-flop synchronizer, so a domain whose clock does not run stays in
reset. The logic that the one-stage samplers of the specification, section 7.3,
clear (the core halves of the lane and RMII crossings, the RMII transmitters and
the AXI slave's handshake flops) leaves reset one edge after that. The block's bound from each reset pin to its registers is 8 ns in func
and 20 ns in the test modes, and the flat figures meet it at every corner
(worst +6.091 ns, core_rst_n in func at the slow corner, flat port figures of
release 2.3's views), so the chip gives the reset pins no timing relation to
any clock.

===========  ================================================================================
Reset        Effect of this reset alone
===========  ================================================================================
core_rst_n   Core logic and the core halves of every crossing return to reset, as do the far
             halves of the lane, RMII and ctrl crossings. The link goes down and
             re-initializes, an AXI transaction in progress is answered with SLVERR, and
             the AXI ready outputs are low from the second ctrl_clk edge after the reset
             falls until the fourth after it rises. Configuration is lost.
ctrl_rst_n   The AXI slave returns to reset. Its valid outputs go low at once and its ready
             outputs at the first or second ctrl_clk edge. No register changes. An access
             already passed to the core completes with its own address and data, and its
             answer is discarded. With no access outstanding the ready outputs rise at
             the fifth ctrl_clk edge after the release.
lane_rst_n   The lane logic and the lane-bound queue return to reset and the link
             re-initializes. The lane packet being received is abandoned and its egress
             space freed; an Ethernet frame being written to the lane-bound buffer is lost.
rmii_rst_n   Both MACs and the core halves of their FIFOs return to reset. The receivers
             clear at once, and the transmitters at the first or second rmii_clk edge
             after the reset is asserted, so rmii_clk must run for txd and tx_en to go
             low. A frame being received is abandoned, the frame being sent on each port
             is cut, and frames arriving during the reset are ignored. Every other frame
             stays queued and leaves both ports after the reset.
===========  ================================================================================

While a domain is in reset no port accepts a transfer into the logic behind it.
After a ctrl or core reset ends the first AXI access is accepted and answered.
Logic that another domain's reset leaves running sees that reset, its assertion
as well as its release, only on edges of its own clock (specification 7.3).
In the test modes test_mode bypasses the reset synchronizers, and the tester
holds every reset still through shift and capture.

6 Test
======

6.1 Modes
---------

The block has three modes, set by test_mode and scan_en. The tester must hold
scan_clk low while scan_en changes.

=========  =========  =======  ==================================================================
Mode       test_mode  scan_en  Clocks at the registers
=========  =========  =======  ==================================================================
func       0          0        Functional clocks; the clock controllers pass their clock through
shift      1          1        scan_clk at every scanned register
capture    1          0        core and lane registers: one launch and one capture pulse from
                               their controller; ctrl and RMII registers: scan_clk
=========  =========  =======  ==================================================================

6.2 Chains
----------

The block has 16 scan chains, chain i from scan_in[i] to scan_out[i], each
within one test clock domain: core (core_clk), lane (lane_tx_clk and
lane_rx_clk, both on lane_tx_clk in capture) and slow (ctrl_clk and rmii_clk,
both on scan_clk in capture). The table gives the chains of the final
netlist of release 2.3's release run (build/flow/reports/scan_chains.rpt),
9,330 scan flops in all.

=========  ======  ======================
Chains     Domain  Flops per chain
=========  ======  ======================
0 to 11    core    597
12         core    587
13, 14     lane    591
15         slow    397
=========  ======  ======================

In release 2.3's release run ``make scan_shift`` shifted 1,322 bits through
every chain of the final netlist, and ``make check_floorplan_final`` found 16
chains, the longest of 597 flops, none mixing domains or ending on a
synchronizer's first stage.

6.3 Capture
-----------

u_occ_core and u_occ_lane each see the fall of scan_en through a two-flop
synchronizer on their functional clock, and then give exactly one launch and
one capture pulse at the functional period (8.333 ns on core_clk, 10.0 ns on
lane_tx_clk), and no pulse shorter than half a period, as ``make occ``
simulates. core_clk and lane_tx_clk must therefore run during capture. The
test clocks are pulsed one domain at a time: scan_clk stays low while a
controller gives its pulses, and the tester pulses scan_clk, which captures
the slow domain, only after both controllers have ended
(constraints/spey_gw_capture.sdc). The two controllers start from the same
fall of scan_en, so the core and lane pulses can overlap. Paths between the
core and lane domains are synchronizer and FIFO crossings only, bounded as
asynchronous in capture.

In shift and capture the tester drives scan_in and every functional input
5 ns to 10 ns after the rising edge of scan_clk at its pin, and strobes every
output 10 ns before the next rising edge.

Two groups of core paths are timed over two core cycles, because the
register access protocol holds their launching flops for two cycles
(constraints/spey_gw_common.sdc, register requests and register reads). The
register requests, from the ctrl-side request flops into core_clk, take two
cycles in func alone: in capture those flops run on scan_clk, and the bound
between scan_clk and core_clk of spey_gw_crossings.sdc times them instead. The
register reads into the D pins of u_regs.answer_rdata take two cycles in func
and in capture. In capture a scanned state need not follow the access
protocol, so at-speed patterns must not observe these D pins one period after
launch. The chip's pattern generation must read these exceptions from the
block's capture SDC and mask the captures that they reach, the 32 D pins of
u_regs.answer_rdata. This masking was not checked here, since the project has
no pattern generator.

7 Keep-outs and blockages
=========================

The abstract obstructs Metal1 to Metal5 and TopMetal1 over the whole block, so
the chip routes no signal across it. TopMetal2 over the block carries only the
chip's supply straps of section 3.1. The block has no halo of its own beyond
its outline. Its 487 core rows start 10.08 um inside the west and east
edges, 11.34 um inside the south edge and 13.44 um inside the north edge
(``make integration_figures`` on the final database of release 2.3's release
run), and the pins reach the outline, so the chip must leave routing space
outside the block at each pin group.

Inside the block, every macro input (the ten macro clock pins included) and
every gate that a macro output drives has an antenna diode (sg13g2_antennanp)
on its net within 40 um of its pin. The final database of release 2.3's
release run holds 2,802 antenna diodes, placed as section 11.1 describes.
They stand in spey_gw.pg.v and the GDS, and spey_gw.v leaves them out with
the other physical cells. These diodes protect only the block's own nets.
The abstract carries no antenna values (OpenROAD's write_abstract_lef writes
none), so an antenna check at the chip does not see the gate area behind the
block's inputs. The chip must protect each net that reaches a block input
with its own diode, or check those nets against the block's netlist.

8 Fill and density
==================

The block carries standard filler cells (sg13g2_fill_1 to sg13g2_fill_8) in
every free site of its rows and no decap cells, because the kit's decap cells
broke Metal1 spacing next to some neighbours. It has no metal or active fill.
Density was not checked at block level: the sign-off DRC reports that it did
not check density. The chip's fill and density check must cover the block.

9 Timing models
===============

9.1 How they are written
------------------------

Each model is written by write_timing_model of OpenSTA (in OpenROAD) in a
session of its own with one corner loaded, from the final database, the
parasitics of that corner and the mode's constraints. With several corners
loaded, every model would take the slow corner's clock-to-output. The session
sets ``timing_model_session``, and spey_gw_common.sdc then leaves out the port
drivers, because write_timing_model counts a driver's delay into every arc and
the chip times its own driver again. The arcs are scalar in the input slew, so
each input is given the slew that sg13g2_buf_4 produces at its pin, taken from
the flat session of the same mode and corner.

write_timing_model sets the block's derates aside, so the models carry no
on-chip variation: a check arc at an input holds the nominal data delay and
clock latency inside the block. The chip's derates act on the models' delay
arcs, but an input's setup or hold figure read from a model stays optimistic
by the derate on the path inside the block (5% of its data delay and clock
latency, up to 0.26 ns on release 2.3's views, section 9.3).

Four further properties of the models follow from how write_timing_model
works, and the chip's timing must allow for them.

- A clock-to-output or input-to-output arc holds only the latest arrival at
  the output. Hold at an output, taken from a model, is optimistic by the
  spread between the latest and earliest path to it. The largest case is the
  combinational path from the AXI valid inputs to the three ready outputs
  (section 2.2).
- A check arc always counts from the clock at the block pin. The block's
  bounds set with ``set_max_delay -ignore_clock_latency`` are therefore not
  carried: those from the reset pins, the bound on the scan data pins in
  func, and in capture the bounds between scan_clk and the controllers'
  clocks on the tester ports. The flat figures meet these bounds, and the
  check lists the figures that they set.
- Each port net is lumped into the pin's capacitance, so a driver at either
  end of it sees its whole capacitance, where the flat run sees the
  effective capacitance of the routed net.
- lane_tx_fwd_clk leaves the block as a generated clock on an output pin,
  which write_timing_model turns into an arc from the pin to itself. The
  model session therefore drops that generated clock, and
  flow/handoff_model.tcl joins the two resulting edge arcs from the clock
  that reaches the pin (lane_tx_clk, or scan_clk in shift) into one
  positive-unate combinational arc, through which the chip's generated clock
  is traced.

9.2 SRAM views
--------------

The models rest on the kit's SRAM views. Each of the four SRAM masters has a
Liberty view at the slow, typical and fast corners, so no timing figure rests
on a typical-only view. Their layout enters as the kit's abstract and GDS: the
sign-off DRC and LVS treat the macros as black boxes, and the drop analysis
sees only their supply pins. The drop figure of section 3.2 is therefore an
estimate for the macro interiors. The antenna check of ``make antenna_strict``
reads the SRAM layouts from the final GDS, so its ratios count the macros' own
metal and gates.

9.3 Check
---------

``make handoff_check`` reads the views back. OpenROAD reads spey_gw.lef
beside the routed database, and scripts/check_abstract.tcl compares the size
with the die, every pin's layer, side and box with the placed pin, the supply
shapes (all on TopMetal1) and the obstructions (Metal1 to Metal5 and TopMetal1
over the whole block). For each mode and corner, scripts/check_model.tcl then
reads the model in OpenSTA, builds a wrapper that instantiates it with the
block's ports (from the final netlist), applies the block's port constraints
as the flat session applied them (build/handoff/reference/ports_*.sdc), and
compares every port's worst setup and hold slack with the flat routed run's.
A missing file, header or figure, or a line that does not parse, fails the
check.

Each figure must lie within the tolerance::

    T = A + C + (d / (1 - d)) x S      for an input
    T = A + C                          for an output

where

- d = 0.05 is the derate of the block's constraints, which
  write_timing_model sets aside. S is the span of the flat path inside the
  block, its data delay from the pin and the capture clock's latency, both
  derated; S / (1 - d) bounds their nominal sum, and d times that is what the
  model leaves out. On release 2.3's views S is up to 4.85 ns
  (scan_in[9] setup in shift at the slow corner), so this term reaches
  0.255 ns.
- C is the flat run's credit for a clock path that an output's launch and
  the forwarded clock share inside the block, taken as the difference
  between the flat figures with and without that credit. On release 2.3's
  views it is up to 0.067 ns, on the lane transmit outputs (lane_tx_data and
  lane_tx_k) in func at the slow corner.
- A = 0.07 ns is the allowance for the port nets, which a model lumps into
  its pin capacitances. It was set from the residuals of this block on the
  views of the first full sign-off rather than bounded independently: after
  the two terms above, the largest remaining difference of any compared
  figure was then 0.062 ns. On release 2.3's views it is 0.058 ns,
  lane_tx_fwd_clk setup in shift at the slow corner, 12 ps inside A, with
  the scan_out hold figures of the same model as close (up to 0.058 ns, on
  scan_out[3] and scan_out[8]).
  Two mechanisms can contribute and were not separated. At each end of a
  port net a driver sees the lumped capacitance where the flat run sees the
  routed net's effective capacitance (report_dcalc on the first full
  sign-off's views, not repeated on later views, gave 0.150 of
  0.154 pF on rmii_a_txd[0] and 0.147 of 0.153 pF on lane_tx_fwd_clk), and the model
  session drives each pin with an ideal ramp of the flat slew instead of the
  driver's waveform. A is therefore an estimate for other databases, and the
  check must be run again on each. On the views of closing run E the second
  mechanism exceeded A on the bare rmii_clk port net, 1,176 um long, by
  0.03 ns, and the flow now buffers that port at its pin (run record
  "Hand-off views and check", section 5).

Output hold figures that come out optimistic by more than T are listed as
optimistic and not failed, because the model keeps only the latest arrival at
an output (section 9.1). Figures whose flat path ends in a path delay
exception are listed as not carried.

The check gave the results below on release 2.3's views (``make
handoff_check`` on the views built from a copy of its release run's final
database), one row a model. The compared figures are setup and hold slacks of
the 204 ports, and the closest figure is the one nearest its tolerance T,
with its difference from the flat figure.

=======  ======  ========  ===========  ==========  ===========  ======================  =========  ======  ======
Mode     Corner  Compared  Not carried  Optimistic  Credit (ns)  Closest figure          Diff (ns)  T (ns)  Result
=======  ======  ========  ===========  ==========  ===========  ======================  =========  ======  ======
func     slow    316       20           0           0.067        s_axi_arready hold      +0.007     0.070   pass
func     typ     316       20           0           0.040        rmii_a_rxd[1] hold      +0.087     0.150   pass
func     fast    316       20           0           0.024        rmii_a_rxd[1] hold      +0.060     0.124   pass
shift    slow    198       4            3           0            lane_tx_fwd_clk setup   -0.058     0.070   pass
shift    typ     198       4            3           0            rmii_b_txd[0] setup     -0.048     0.070   pass
shift    fast    198       4            3           0            rmii_b_txd[0] setup     -0.032     0.070   pass
capture  slow    250       70           3           0            rmii_a_tx_en setup      -0.056     0.070   pass
capture  typ     250       70           3           0            rmii_a_tx_en setup      -0.048     0.070   pass
capture  fast    250       70           3           0            rmii_a_tx_en setup      -0.032     0.070   pass
=======  ======  ========  ===========  ==========  ===========  ======================  =========  ======  ======

The abstract check passed: 2,189.76 x 1,691.76 um, 210 signal pins with
layer, side and box as placed, 57 supply shapes on TopMetal1, obstructions
on Metal1 to Metal5 and TopMetal1. The figures not carried are the four
reset pins in every mode, scan_in in func (its bound on the scan data pins)
and in capture the tester ports timed between scan_clk and the controllers'
clocks. The optimistic output hold figures are those of the three AXI ready
outputs in shift and capture at every corner, up to 0.42 ns (s_axi_arready
at the slow corner). In func every output hold figure lies within its
tolerance.

``make handoff_check_fails`` gives the check three bad inputs and passes only
if each is rejected for its own reason: an abstract with core_clk moved
100 um along the north edge (tests/cases/handoff_move_pin.tcl), the shift
model checked as the functional one at the slow corner, and a missing model.
On release 2.3's views it rejected all three: the moved pin as ``FAIL
core_clk`` with the placed and the abstract box, the shift model with 303
failing figures, and the missing model as a missing file.

10 Sign-off status
==================

Release 2.3 is signed off. Its release run, ``make signoff`` (run record
"Release 2.3 layout run"), gave SIGNOFF PASS in func, shift and capture at
every corner, with 29 items passed, and the project's own checks after it
passed. The table gives the items of that run.

==============================================  ======  ==================================================
Item                                            Result  Figure or note
==============================================  ======  ==================================================
DRC, kit deck and extra rules                   pass    0 violations; SRAM interiors and density not checked
LVS                                             pass    13 of 13 items; SRAMs as the kit's black boxes
Routing, antennas, power grid                   pass    routing 6 of 6, antennas 0, grid 7 of 7
IR drop                                         pass    0.11% on VDD, 0.16% on VSS, against 2.5% (3.2)
Power                                           pass    60.6 mW typical, workload (3.2)
Equivalence, bench, gate simulation             pass    bench 20 of 20 items, gate simulation 24 of 24
Crossings                                       pass    17 of 17 items
Setup slack                                     pass    +0.110 ns at the slow corner, func and capture
Hold slack                                      pass    +0.049 ns at the fast corner, every mode
Slew, load and fanout                           pass    28 of 28 items
Clocks                                          pass    24 of 24 items, clock pin slew at most 139.4 ps
Constraints (sdc, constrained, exceptions)      pass    75,575 excepted endpoints of 82,767 timed
Mutants                                         pass    27 of 30, 20 of 20 control; survivors 4, 14 and 24
Scan shift, clock controllers, four-state       pass    project checks in make signoff
Reset levels                                    pass    make reset_levels, seven written exceptions
TX_FRAMES at an RMII reset in the gap           pass    make tx_done_reset, one count at each reset time
Core insertion delay and skew from the port     pass    2.616 ns against 3.0 ns, skew 0.434 ns against 0.6 ns
Placed utilization                              pass    61.9% against 50 to 62%
Diodes at macro pins and driven gates           pass    2,056 macro inputs and 362 gates, each within 40 um
Antenna ratios on the GDS with SRAM layouts     pass    make antenna_strict, 0 failing, 2 gates standing
Bench with the bound checks                     pass    12 of 12 runs (make bench), gate reset testbench
Timing models against the flat block            pass    abstract and 9 of 9 models (section 9.3)
==============================================  ======  ==================================================

The two gates that the strict antenna check lists as standing belong to one
cell (_092725_, sg13g2_a22oi_1) and reach a ratio of 201.0 on Metal4. The
specification, section 8, lets a metal ratio of up to 220 stand.

11 Changes from release 1.2 for the chip
========================================

Release 2.3 is a new layout of the block, built from synthesis with the
outline, pin places, supply grid and constraints of release 1.0, so the chip
takes it without a floorplan change once its views replace the earlier ones.
Its RTL is release 2.2's. It carries the RTL changes of release 2.0, which
was not signed off, and the reset repairs of releases 2.1 and 2.2. The
changes that the chip and its software see against release 1.2 are listed
below, and section 11.1 gives those against release 2.2.

==========================  ==================================================================
Item                        Change
==========================  ==================================================================
Lane protocol               The CRC-16 of a data frame covers the EDF's code and sequence
                            number after the frame's words (specification 2.1). The far end
                            of the lane must use the same rule.
Register answers            The response leaves at the second ctrl_clk edge after the answer
                            toggle changes, one ctrl_clk cycle later than before (interface,
                            section 1.4).
Resets                      ctrl_rst_n changes no register, and an access that the core had
                            taken completes. After ctrl_rst_n falls the AXI valid outputs go
                            low at once and the ready outputs at the first or second ctrl_clk
                            edge, and rise again at the fifth ctrl_clk edge after its release.
                            The AXI ready outputs are low from the second ctrl_clk edge
                            after core_rst_n falls until the fourth after it rises. Logic
                            that another domain's reset leaves running sees that reset only
                            on edges of its own clock (section 5).
RMII                        A frame ends only where crs_dv is low on both dibits of a nibble;
                            frames over 1,528 bytes count in RX_BAD; TX_FRAMES counts a frame
                            when its last dibit has left, once, also when rmii_rst_n is
                            asserted just after it; the transmitters stop at the first or
                            second rmii_clk edge after rmii_rst_n is asserted; frames
                            waiting at an rmii_rst_n leave after it.
Egress gates                A list read returns the entry addressed while a list runs; the
                            change search catches up bases far in the past and takes 3 to 59
                            core cycles; a frame that fits its window is never dropped.
Core clock tree             The tree is balanced again on the routed tree's extraction. Its
                            skew from the port meets the 0.6 ns target, which release 2.0
                            missed, and its insertion delays differ from release 1.2's
                            (section 4.1).
Antenna diodes              Every macro input and every gate that a macro output drives has
                            an antenna diode within 40 um of its pin (section 7).
Views                       Timing models, netlists and parasitics are rebuilt by
                            ``make handoff`` from release 2.3's final database.
==========================  ==================================================================

Releases 1.1 and 1.2 were ECOs on release 1.0's database. Their records are
the run records "ECO 1, IRQ_STATUS clear" and "ECO 2, gate list and register
answers", and their scripts run at commit ab2d63b.

11.1 Against release 2.2
------------------------

Release 2.2's GDS breaks the kit's antenna rule at three SRAM address inputs
of the lane-bound buffer, u_lane_txq.u_buffer.u_macro A_ADDR[6], A_ADDR[7] and
A_ADDR[8]. Measured on that GDS with the macros' own metal and gates, their
ratios on Metal3 are 246, 242 and 221 against the technology LEF's 200.
``make antenna_strict`` was not run on release 2.2's GDS.

Release 2.3 differs from release 2.2 in its layout alone. The diode stage
placed 2,408 diodes, at 2,046 macro inputs and 362 driven gates
(build/flow/reports/diodes.rpt). The router's antenna repair added 270 more in
the global and detailed route, the first ECO round and the area stage (the
logs of those stages). The area stage also moved 44 diodes back from the
driver's side of repair buffers to the pins that those buffers had parted them
from, and placed 124 new ones, at 9 macro clock pins, 56 macro inputs and 59
gates. It let tied macro inputs within 40 um of each other share one tie cell,
which removed 1,003 tie cells, and took 795 signal buffers one drive size down
where the setup slack was at least 1.0 ns. The placed utilization went from
62.30% before the stage to 61.91% after it (build/flow/reports/eco_area.rpt),
inside the floorplan check's range of 50 to 62%. The die, pins, supply straps
and rows are those of release 2.2 (sections 2.1, 3.1 and 7).

The figures below are those that the chip uses and that differ, each from
the release run of its release.

==========================================  ====================  ====================
Figure                                      Release 2.2           Release 2.3
==========================================  ====================  ====================
core_clk insertion, max and skew            2.604 ns, 0.434 ns    2.616 ns, 0.434 ns
lane_tx_clk insertion, max and skew         1.501 ns, 0.328 ns    1.534 ns, 0.339 ns
lane_rx_clk insertion, max and skew         1.492 ns, 0.364 ns    1.499 ns, 0.356 ns
rmii_clk insertion, max and skew            1.917 ns, 0.375 ns    1.873 ns, 0.396 ns
ctrl_clk window at the pins                 -0.128 to +0.216 ns   -0.099 to +0.235 ns
Worst setup slack, slow corner              +0.180 ns             +0.110 ns
Worst hold slack, fast corner               +0.073 ns             +0.049 ns
Power, workload run, typical                60.5 mW               60.6 mW
==========================================  ====================  ====================

Two groups of figures in these notes were not restated from release 2.3's
release run. The analysis figures of section 9.3 that explain the tolerance
A were traced on the views of the first full sign-off, and the scan flop
counts of the constraints evidence stand in the run record "Reach of timing
exceptions".

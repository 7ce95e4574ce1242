# spey_gw

spey_gw is the SpaceFibre-to-TSN Ethernet gateway block of a launcher avionics
chip. It joins one SpaceFibre lane, reached through an external SerDes, to two
RMII ports on the redundant A and B TSN networks. Frames from the lane leave on
both ports as IEEE 802.1Q frames with an IEEE 802.1CB redundancy tag, inside
their class's gate window; frames from the two networks are identified as
streams, duplicates are eliminated, and the survivors leave on the lane. Every
timestamp that crosses is restated in the receiving side's time. The block is
one flat design in IHP SG13G2 with eight SRAM macros and a 120 MHz core clock.

![spey_gw routed: Metal2 to TopMetal1 of the final GDS](doc/figures/spey_gw_routed.png)

*The routed block (runs/routing.rst): 2,189.76 x 1,691.76 um die, eight SRAM
macros, Metal1 to Metal5 for signals and TopMetal1 straps for the supplies.*

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), and the review
findings with the tests that cover them are in
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

The table gives each target and the measured result, with the run that made it.
Runs are recorded in runs/. "Sign-off" means the run of `make signoff` recorded
in runs/signoff.rst, on the final GDS of runs/routing.rst.

| Target | Required | Measured | Run |
|---|---|---|---|
| Lane receive payload rate (bench_lane_rx_mbps) | at least 1,450 Mb/s | 1,497 Mb/s | sign-off bench |
| Lane transmit payload rate (bench_lane_tx_mbps) | at least 1,450 Mb/s | 1,512 Mb/s | sign-off bench |
| RMII ports at line rate both ways, no loss, no duplicate | yes | 97 Mb/s each way, no loss | sign-off bench |
| Bench runs, RTL and both netlists | all pass | 12 of 12; gate simulation 24 of 24 | sign-off bench, gatesim |
| Line and branch coverage | 90% | 97.2% lines, 95.3% branches | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 control | 25 of 30 (miss), 16 of 20 | sign-off mutants, runs/mutants.rst |
| Scan chains | 16, at most 600 flops, one domain each | 16: 13 core (7,745 flops), 2 lane (1,166), 1 slow (382); longest 596 | scan_chains.rpt, `make check_floorplan_final` |
| Instances | about 32,000 (plan) | 80,034 placed cells, among them 8 macros and 490 antenna diodes (fill left out) | sign-off placement |
| Core | 1.3:1 at 52% starting utilization | 2,169.60 x 1,666.98 um (3,616,680 um2), 51.8% at placement | floorplan.rpt |
| Die | | 2,189.76 x 1,691.76 um (3,704,526 um2) | floorplan.rpt |
| Setup slack, every mode and corner | 0 or better | -3.58 ns in func, -2.74 ns in capture, slow corner (miss); shift meets | sign-off slack |
| Hold slack, every mode and corner | 0 or better | -0.22 ns in shift and capture at the fast corner, -0.05 ns in func (miss) | sign-off slack |
| Slew and load | Liberty and SDC limits | slew up to 5.00 ns on 264 pins, load up to 545 fF on 123 pins, slow corner (miss) | sign-off electrical |
| Clock pin slew, typical corner | 150 ps | 265 ps on 20 registers behind one clock gate (miss) | sign-off clocks |
| Insertion delay core / lane, from the port | 3.0 / 2.7 ns | 3.435 ns (miss) / 1.918 ns | `make clock_report_final` |
| Skew core / lane | 0.6 / 0.5 ns | 0.589 ns / 0.377 ns (lane_tx_clk), 0.288 ns (lane_rx_clk) | `make clock_report_final` |
| Static IR drop per rail, fed at the chip's TopMetal2 crossings | 2.5% | 0.11% on VDD (1.33 mV), 0.11% on VSS (1.26 mV) | sign-off ir |
| Power, workload run | | 34.8 mW at the typical corner | sign-off power |
| DRC, LVS, antennas, routing | clean | DRC clean with the main and extra rules (density not checked), LVS pass, antennas 0, routing 0 violations | sign-off |
| Clock controllers: two pulses at 8.333 and 10.0 ns per capture | yes | pass | `make occ` |
| No control output unknown after each reset (four-state) | yes | pass | `make xprop` |
| Scan shift through every chain of the final netlist | yes | pass, 16 chains of the final netlist | `make scan_shift` |
| Sign-off in func, shift and capture | SIGNOFF PASS | SIGNOFF FAIL: slack, clocks and electrical fail, mutants open, 24 checks pass; sdc failed on a configuration window and passes since (runs/signoff.rst) | `make signoff` |

## Status

The design is not signed off. The RTL is frozen at commit 6fcc22c; a later
RTL change needs a reason from a report, a review or a failing test, and its run
record names it. `make signoff` carried the frozen RTL from synthesis to GDS
(runs/routing.rst says with which scripts) and ran the sign-off command in the modes func, shift and capture at the slow,
typical and fast corners, and the project's own checks. Every miss stands in
signoff/pending with its figure. The largest are setup slack, which the
register read multiplexer, the clock gate enables decoded from the register
block, the gate list arithmetic and the framers' checksums miss at the slow
corner, the core clock's insertion delay, and the mutant bar.
runs/signoff.rst says what each miss comes from and what is next. `.ci/run`
passed on a clean clone with an empty HOME in 11 minutes.

## Test command

    .ci/run

which runs `make ci`: the sign-off tool's lock, design, bench, coverage and
mutant checks, the flow from synthesis through global placement (which fails on
an unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), the floorplan and scan check and its failing case,
`signoff run --early` on the placed database, the clock controller simulations
and the four-state simulation with its failing case.

`make signoff` (outside CI, three to four hours on this machine) builds from synthesis to GDS and
runs `signoff run signoff/spey_gw.toml` in every mode and corner, then the
project's own checks: the scan shift simulation of the final netlist, the clock
controller and four-state simulations, the insertion delay and skew report on
the extracted routed database, and the floorplan and scan check. It fails if
any of them fails.

`make handoff` builds the views for chip assembly from the final database into
build/handoff (GDS, LEF abstract, timing models per mode and corner, netlists,
SPEF and SDC), and `make handoff_check` reads them back; doc/integration.rst
describes them for the chip team, and runs/handoff.rst records their last build.

## From a fresh clone

The steps below take a new checkout to the hand-off views. The tools of the
next section must be on PATH, with `PDK_ROOT` and `FLOW_HOME` set as the
machine sets them.

    git clone <repository> spey_gw && cd spey_gw
    make bench                 # 12 bench runs on the RTL, about a minute
    make signoff               # synthesis to GDS, the sign-off command, own checks
    make handoff               # views for chip assembly into build/handoff
    make handoff_check         # reads the views back against the routed block

Every output goes to build/, which make creates. `make signoff` takes four to
five hours on this machine with 15 cores. `make handoff` reads the final
database that `make signoff` left in build/flow/final and takes about 15
minutes. `make picture` draws the layout picture from the final GDS.

## Tools

The project needs the installed `signoff` command (the project's sign-off:
only `SIGNOFF PASS` is signed off), Yosys with read_slang, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3, GNU make, and the IHP SG13G2 kit
in `$PDK_ROOT` with OpenROAD-flow-scripts' ihp-sg13g2 platform in
`$FLOW_HOME`. The protocol models (`make model`, outside CI) need rumur from
Debian's packages.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench and reference model |
| tests/ | unit testbenches, clock controller, scan and four-state simulations, check inputs |
| model/ | Murphi models of the lane retry protocol, the elimination pipeline and the egress allocator |
| constraints/ | SDC for the modes func, shift and capture |
| flow/ | Yosys and OpenROAD scripts, one per stage, with their settings |
| scripts/ | floorplan and scan check, clock insertion and skew report, supply feed points, layout pictures, hand-off check |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table of runs, records of the runs that decided something, and the sign-off figures (signoff.csv) |

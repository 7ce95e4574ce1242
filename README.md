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

*The routed block of the closing run (runs/signoff.rst): 2,189.76 x 1,691.76 um
die, eight SRAM macros, Metal1 to Metal5 for signals and TopMetal1 straps for
the supplies.*

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), and the review
findings with the tests that cover them are in
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

The table gives each target and the measured result, with the run that made it.
"Sign-off" means the closing run of `make signoff` recorded in
runs/signoff.rst, whose figures come from commit 06fd1dd (release 1.0, see
Status); runs/signoff_first.rst holds the first full sign-off for comparison.

| Target | Required | Measured | Run |
|---|---|---|---|
| Lane receive payload rate (bench_lane_rx_mbps) | at least 1,450 Mb/s | 1,497 Mb/s | sign-off bench, goals |
| Lane transmit payload rate (bench_lane_tx_mbps) | at least 1,450 Mb/s | 1,512 Mb/s | sign-off bench, goals |
| RMII ports at line rate both ways, no loss, no duplicate | yes | pass, no loss | sign-off bench |
| Bench runs, RTL and both netlists | all pass | 12 of 12; gate simulation 24 of 24 | sign-off bench, gatesim |
| Line and branch coverage | 90% | 97.4% lines, 95.6% branches | sign-off coverage |
| Mutants caught | 85% of 30, 14 of 20 control | 24 of 30 and one proved equivalent, 80% (miss); 17 of 20 control | sign-off mutants, runs/mutants.rst |
| Scan chains | 16, at most 600 flops, one domain each | 16: 13 core (7,788 flops), 2 lane (1,166), 1 slow (382); longest 600 | scan_chains.rpt, `make check_floorplan_final` |
| Instances | about 32,000 (plan) | 88,075 placed cells, among them 8 macros and 205 antenna diodes (fill left out) | sign-off placement |
| Core | 1.3:1 at 52% starting utilization | 2,169.60 x 1,666.98 um (3,616,680 um2), 51.8% at the floorplan | floorplan.rpt |
| Utilization after routing | 50 to 62% (plan) | 62.3% without fill (miss) | `make check_floorplan_final` |
| Die | at most 3,705,000 um2 (goal) | 2,189.76 x 1,691.76 um (3,704,526 um2) | floorplan.rpt |
| Setup slack, every mode and corner | 0 or better | -1.96 ns in func and capture, slow corner, 248 endpoints; -0.92 ns on one output (miss); shift meets | sign-off slack |
| Hold slack, every mode and corner | 0 or better | -0.24 ns in func (slow), -0.13 ns (fast); -0.17 to -0.10 ns in shift and capture (miss) | sign-off slack |
| Slew and load | Liberty and SDC limits | met at every corner (worst 2.34 ns of 2.507, 281 fF of 300) | sign-off electrical |
| Fanout | 8 | 55 on one copy of the RMII clock mux (miss) | sign-off electrical |
| Clock pin slew, typical corner | 150 ps | 730 ps on 49 RMII B registers (miss) | sign-off clocks |
| Port register skew | 1.2 ns | scan_clk 1.75 ns in shift, 2.59 ns in capture (miss) | sign-off clocks |
| Insertion delay core / lane, from the port | 3.0 / 2.7 ns | 3.380 ns (miss) / 1.618 ns (lane_tx_clk), 1.423 ns (lane_rx_clk) | `make clock_report_final` |
| Skew core / lane | 0.6 / 0.5 ns | 0.566 ns / 0.325 ns (lane_tx_clk), 0.147 ns (lane_rx_clk) | `make clock_report_final` |
| Static IR drop per rail, fed at the chip's TopMetal2 crossings | 2.5% | 0.11% on VDD (1.32 mV), 0.09% on VSS (1.05 mV) | sign-off ir |
| Power, workload run | | 55.5 mW at the typical corner | sign-off power |
| DRC, LVS, antennas, routing | clean | DRC clean with the main and extra rules (density not checked), LVS pass, antennas 0, routing 0 violations | sign-off |
| Crossings | every crossing listed | pass after one configuration entry was corrected (runs/signoff.rst) | sign-off crossings |
| Clock controllers: two pulses at 8.333 and 10.0 ns per capture | yes | pass | `make occ` |
| No control output unknown after each reset (four-state) | yes | pass | `make xprop` |
| Scan shift through every chain of the final netlist | yes | pass, 16 chains of the final netlist, 1,328 bits each | `make scan_shift` |
| Hand-off views read back against the routed block | yes | pass: abstract and 9 timing models | `make handoff_check` |
| Sign-off in func, shift and capture | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass; slack, clocks, electrical and mutants open; crossings failed on one stale configuration entry and passes since (runs/signoff.rst) | `make signoff` |

## Status

The design is not signed off. Release 1.0 is the commit that brings this text
(tag release-1.0). Its figures come from the closing run of commit 06fd1dd;
the commits after it add the records and pending rows, correct one crossing
entry of the sign-off configuration (checked by `signoff run --only
crossings` on the same views) and hand the applied constraints over per
corner, and `git diff 06fd1dd` shows no change to the RTL, the constraints or
a flow stage. The closing run was made in a fresh
clone of 6999b17 with an empty build folder; it crashed in global routing on a
tool fault, was corrected by 06fd1dd, and went on from global routing in the
same folder (runs/signoff.rst, section 1).

The RTL was frozen at commit 6fcc22c for the first full sign-off, and changed
since only as runs/rtl_timing.rst and doc/design_review.rst (row B1) record,
each with its reason and checks. Against the first full sign-off, the closing
run takes setup from -3.58 to -1.96 ns and the failing endpoints from 547 to
248, clears every slew and load miss (264 and 123 pins before), buffers every
port, and passes crossings with one entry corrected. The misses that stay are
in signoff/pending with figure and cause: setup in the token allocator, the
translator and the elimination write-back, hold on register block and SRAM
paths repaired on placement parasitics only, the fanout, slew and skew of one
copied RMII clock mux, the core clock's insertion delay (3.38 ns against 3.0 ns), the placed utilization (62.3% against 62%) and the mutant bar. Each was attempted in one
closing run, not in three different ones, so none of them
is declared beyond reach. runs/signoff.rst says what each comes from and what is
next. `.ci/run` passed on a clean clone of 7c32a65 with an empty HOME in 13
minutes; the commits after it change only this README.

## Test command

    .ci/run

which runs `make ci`: the sign-off tool's lock, design, bench, coverage and
mutant checks, the flow from synthesis through global placement (which fails on
an unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), the floorplan and scan check and its failing case,
`signoff run --early` on the placed database, the clock controller simulations
and the four-state simulation with its failing case.

`make signoff` (outside CI, about four hours on this machine) builds from synthesis to GDS and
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

Every output goes to build/, which make creates. `make signoff` takes about four
hours on this machine with 15 cores. `make handoff` reads the final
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

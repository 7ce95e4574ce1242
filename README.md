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

*The routed block of closing run F (runs/signoff.rst), from its final GDS by
`make picture`: 2,189.76 x 1,691.76 um die, eight SRAM macros, Metal1 to
Metal5 for signals and TopMetal1 straps for the supplies.*

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), and the review
findings with the tests that cover them are in
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

The table gives each target and the measured result, with the run that made it.
"Sign-off" means the `make signoff` of closing run E recorded in
runs/signoff_run_e.rst (commit 9920ace, see Status) unless run F is named:
runs/signoff.rst holds closing run F, whose `make signoff` was cut off by a
machine shutdown, and closing run G, which rebuilds it from an empty build
folder; runs/signoff_run_c.rst holds closing run C, runs/signoff_run_b.rst the closing runs A and B before it,
runs/signoff_release1.rst release 1.0's closing run and runs/signoff_first.rst
the first full sign-off.

| Target | Required | Measured | Run |
|---|---|---|---|
| Lane receive payload rate (bench_lane_rx_mbps) | at least 1,450 Mb/s | 1,497 Mb/s | sign-off bench, goals |
| Lane transmit payload rate (bench_lane_tx_mbps) | at least 1,450 Mb/s | 1,512 Mb/s | sign-off bench, goals |
| RMII ports at line rate both ways, no loss, no duplicate | yes | pass, no loss | sign-off bench |
| Bench runs, RTL and both netlists | all pass | 12 of 12; gate simulation 24 of 24 | sign-off bench, gatesim |
| Line and branch coverage | 90% | 97.4% lines, 95.7% branches | sign-off coverage |
| Mutants caught | 85% of 30, 14 of 20 control | 26 of 30 and one proved equivalent, 86.7%; 18 of 20 control (run C: 25 of 30, miss) | sign-off mutants, runs/mutants.rst |
| Scan chains | 16, at most 600 flops, one domain each | 16: 13 core (7,788 flops), 2 lane (1,166), 1 slow (382); longest 600 | scan_chains.rpt, `make check_floorplan_final` |
| Instances | about 32,000 (plan) | 85,652 placed cells with the 8 macros, after the first ECO round (fill left out) | sign-off placement |
| Core | 1.3:1 at 52% starting utilization | 2,169.60 x 1,666.98 um (3,616,680 um2), 52.4% at the floorplan | floorplan.rpt |
| Utilization after routing | 50 to 62% (plan) | 61.2% without fill (run C 63.5%, run B 62.3%) | `make check_floorplan_final` on ec286d6, runs/utilization.rst |
| Die | at most 3,705,000 um2 (goal) | 2,189.76 x 1,691.76 um (3,704,548 um2) | floorplan.rpt |
| Setup slack, every mode and corner | 0 or better | met in run F: +0.181 ns in func and capture at the slow corner, +6.957 ns in shift (run E: -0.250 ns on one endpoint) | third ECO round's read-back of run F; sign-off slack of run F passed 57 of 57 |
| Hold slack, every mode and corner | 0 or better | met in run F: +0.064 ns at the fast corner in shift and capture, +0.091 ns in func, +0.143 ns typical, +0.203 ns slow | same |
| Slew, load and fanout | Liberty and SDC limits, fanout 8 | met at every corner | sign-off electrical |
| Clock pin slew, typical corner | 150 ps | 130.2 ps, no pin over | sign-off clocks |
| Port register skew | 1.2 ns (scan_clk), per clock in func | met in every mode and corner | sign-off clocks |
| Insertion delay core / lane, from the port | 3.0 / 2.7 ns | 2.717 ns / 1.514 ns (lane_tx_clk), 1.494 ns (lane_rx_clk) | `make clock_report_final` on ec286d6 |
| Skew core / lane | 0.6 / 0.5 ns | core 0.582 ns on run F's clock sinks database (run E's final views 0.648 ns, a miss; run C 0.531 ns) / 0.290 ns (lane_tx_clk), 0.323 ns (lane_rx_clk) on run E | scripts/clock_report.tcl on run F's 8_sinks.odb; `make clock_report_final` on ec286d6; signoff/pending until measured on final views |
| Static IR drop per rail, fed at the chip's TopMetal2 crossings | 2.5% | 0.121% (1.45 mV) on the worst rail | sign-off ir, first ECO round's views |
| Power, workload run | | 59.6 mW at the typical corner | sign-off power, first ECO round's views |
| DRC, LVS, antennas, routing | clean | run F: routing 6 of 6 and antennas pass, DRC and LVS had not ended at the shutdown; run E: DRC clean on the first ECO round's views (density not checked), LVS failed on 9920ace on two open clock trunk nets | sign-off |
| Crossings | every crossing listed | pass, 18 of 18 items | sign-off crossings |
| Clock controllers: two pulses at 8.333 and 10.0 ns per capture | yes | pass | `make occ` on ec286d6 |
| No control output unknown after each reset (four-state) | yes | pass | `make xprop` on ec286d6 |
| Scan shift through every chain of the final netlist | yes | pass, 16 chains of the final netlist | `make scan_shift` on ec286d6 |
| Hand-off views read back against the routed block | yes | pass on run F: abstract and 9 of 9 timing models (run E: func slow and typical missed on the RMII ports by up to 0.174 ns) | `make handoff_check` on run F, runs/handoff.rst |
| Sign-off in func, shift and capture | SIGNOFF PASS | no verdict recorded: run F's `make signoff` had passed 21 checks, failed none and had DRC, LVS, power, ir, gatesim, mutants, rtl, levels, goals and record still to end when the machine was shut down | `make signoff` of run F, runs/signoff.rst |

## Status

The design is not signed off: no `make signoff` of the current flow has
given its verdict yet. Closing run F (runs/signoff.rst) adds two stages to
closing run E (runs/signoff_run_e.rst). The clock sinks stage moves the clock
gate copy that arrived last in run E's core tree to a nearer leaf and puts a
buffer at the rmii_clk pin, whose port net ran bare for 1,176 um; and a third
ECO round buffers every logic gate over 0.8 ns of output slew on the worst
paths, which closed run E's one failing endpoint (-0.250 to +0.181 ns at the
slow corner).

On run F's views the hand-off check passed all nine models and the abstract,
and the core skew on the clock sinks stage's database was 0.582 ns against
0.6 ns (run E 0.648 ns). Run F's `make signoff` had passed 21 checks of the
sign-off command, slack, clocks, electrical, parasitics and routing among
them, and failed none, when the machine was shut down; DRC, LVS, power, ir,
gatesim, mutants, rtl, levels, goals and record had not ended, and the
project's own checks had not started. Its build folder was lost with the
machine.

Closing run G rebuilds run F from an empty build folder on commit d78a1de,
with the slack row taken out of signoff/pending, since run F's slack check
passed. The clock report row stays in signoff/pending until the clock report
runs on final views.

runs/utilization.rst traces the utilization of runs C, D and E to the
flow's wire estimates, and runs/signoff_run_c.rst keeps closing run C, which
gave SIGNOFF OPEN with 28 checks passing and missed only the mutants and the
floorplan check's utilization.

`.ci/run` passed on a clean clone of d78a1de with an empty HOME in 20
minutes; the commits after it change only records, signoff/pending and this
README.

## Test command

    .ci/run

which runs `make ci`: the sign-off tool's lock, design, bench, coverage and
mutant checks, the flow from synthesis through global placement (which fails on
an unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), the floorplan and scan check and its failing case,
`signoff run --early` on the placed database, the clock controller simulations
and the four-state simulation with its failing case.

`make signoff` (outside CI, about four hours on this machine) builds from synthesis to GDS, with
the timing ECO on the routed database, and runs `signoff run
signoff/spey_gw.toml` in every mode and corner, then the project's own checks: the scan shift simulation of the final netlist, the clock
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

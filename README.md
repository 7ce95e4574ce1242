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

*The routed block of the closing run (runs/signoff_run_e.rst, run E): 2,189.76 x
1,691.76 um die, eight SRAM macros, Metal1 to Metal5 for signals and TopMetal1
straps for the supplies.*

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), and the review
findings with the tests that cover them are in
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

The table gives each target and the measured result, with the run that made it.
"Sign-off" means the `make signoff` of closing run E recorded in
runs/signoff_run_e.rst (commit 9920ace, see Status); runs/signoff_run_c.rst holds
closing run C, runs/signoff_run_b.rst the closing runs A and B before it,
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
| Setup slack, every mode and corner | 0 or better | miss: -0.247 ns on one endpoint in func and capture at the slow corner (-0.250 ns on ec286d6), +6.957 ns in shift | sign-off slack, signoff/pending |
| Hold slack, every mode and corner | 0 or better | met: +0.091 ns at the fast corner, +0.143 ns typical, +0.203 ns slow, in every mode | sign-off slack on ec286d6 |
| Slew, load and fanout | Liberty and SDC limits, fanout 8 | met at every corner | sign-off electrical |
| Clock pin slew, typical corner | 150 ps | 130.2 ps, no pin over | sign-off clocks |
| Port register skew | 1.2 ns (scan_clk), per clock in func | met in every mode and corner | sign-off clocks |
| Insertion delay core / lane, from the port | 3.0 / 2.7 ns | 2.717 ns / 1.514 ns (lane_tx_clk), 1.494 ns (lane_rx_clk) | `make clock_report_final` on ec286d6 |
| Skew core / lane | 0.6 / 0.5 ns | miss: 0.648 ns core (run C 0.531 ns) / 0.290 ns (lane_tx_clk), 0.323 ns (lane_rx_clk) | `make clock_report_final` on ec286d6, signoff/pending |
| Static IR drop per rail, fed at the chip's TopMetal2 crossings | 2.5% | 0.121% (1.45 mV) on the worst rail | sign-off ir, first ECO round's views |
| Power, workload run | | 59.6 mW at the typical corner | sign-off power, first ECO round's views |
| DRC, LVS, antennas, routing | clean | DRC clean on the first ECO round's views (density not checked); on 9920ace LVS and routing fail on two clock trunk nets left open, which pass routing on ec286d6 (LVS not run there); antennas 0 | sign-off |
| Crossings | every crossing listed | pass, 18 of 18 items | sign-off crossings |
| Clock controllers: two pulses at 8.333 and 10.0 ns per capture | yes | pass | `make occ` on ec286d6 |
| No control output unknown after each reset (four-state) | yes | pass | `make xprop` on ec286d6 |
| Scan shift through every chain of the final netlist | yes | pass, 16 chains of the final netlist | `make scan_shift` on ec286d6 |
| Hand-off views read back against the routed block | yes | miss on ec286d6: abstract and 7 of 9 timing models pass; func slow and typical differ on the RMII ports by up to 0.174 ns | `make handoff_check`, signoff/pending |
| Sign-off in func, shift and capture | SIGNOFF PASS | no verdict recorded (DRC had not ended): parasitics, routing and LVS fail on two open clock trunk nets, slack open; on ec286d6 parasitics and routing pass, slack open, LVS not run | `make signoff` on 9920ace |

## Status

The design is not signed off. The closing run of record is closing run E
(runs/signoff_run_e.rst). It keeps closing run D's placement and tree stages, with
the placement estimate calibrated on run C's extraction, and repairs slew and
load on global routes against the unscaled layer values but setup and hold
against 0.65 of them. The timing ECO now runs a second round on its first
round's extraction, and a new stage moves register clock pins that the tree
builder hung on a far leaf. The bench's corners run forces a transmit
underrun, which raised the mutants to 26 of 30.

Run E places 61.2% of the core after routing, inside the floorplan check's
window of 50 to 62% (run C 63.5%). Its `make signoff` on commit 9920ace gave
no verdict before this README was written: every check
but DRC had ended, with parasitics, routing and LVS failing and slack open,
so it can only end in SIGNOFF FAIL. One setup endpoint stands open under signoff/pending:
-0.247 ns from u_frer.phase to u_frer.u_cam.match[9] in func and capture at
the slow corner, on a path where an a221oi_1 (the kit has no stronger drive)
drives about 235 um of wire, and which both ECO rounds failed to close. The
parasitics, routing and LVS checks failed on two clock trunk nets that the clock
sinks stage's incremental route left open. Commit ec286d6 routes such nets
again alone. On the views of that commit the sign-off command's parasitics,
routing, clocks and electrical checks pass and slack reads -0.250 ns on the
same endpoint (`signoff run --only`, not a full sign-off; LVS was not run
there). The project's own checks on those views pass, apart from the clock
report, where the core tree's skew is 0.648 ns against 0.6 ns (run C 0.531
ns), and the hand-off check, where the func models at the slow and typical
corners differ from the flat block on the RMII ports by up to 0.174 ns. Both
stand in signoff/pending with their figures; their causes in run E's trees
were not traced.

runs/utilization.rst traces the utilization of runs C, D and E to the
flow's wire estimates, and runs/signoff_run_c.rst keeps closing run C, which
gave SIGNOFF OPEN with 28 checks passing and missed only the mutants and the
floorplan check's utilization.

`.ci/run` passed on a clean clone of ec286d6 with an empty HOME in 21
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

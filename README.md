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

*The routed block of the closing run (runs/signoff.rst, run C): 2,189.76 x
1,691.76 um die, eight SRAM macros, Metal1 to Metal5 for signals and TopMetal1
straps for the supplies.*

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), and the review
findings with the tests that cover them are in
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

The table gives each target and the measured result, with the run that made it.
"Sign-off" means closing run C of `make signoff` recorded in runs/signoff.rst
(commit 66b8837, see Status); runs/signoff_run_b.rst holds the closing runs A
and B before it, runs/signoff_release1.rst release 1.0's closing run and
runs/signoff_first.rst the first full sign-off.

| Target | Required | Measured | Run |
|---|---|---|---|
| Lane receive payload rate (bench_lane_rx_mbps) | at least 1,450 Mb/s | 1,497 Mb/s | sign-off bench, goals |
| Lane transmit payload rate (bench_lane_tx_mbps) | at least 1,450 Mb/s | 1,512 Mb/s | sign-off bench, goals |
| RMII ports at line rate both ways, no loss, no duplicate | yes | pass, no loss | sign-off bench |
| Bench runs, RTL and both netlists | all pass | 12 of 12; gate simulation 24 of 24 | sign-off bench, gatesim |
| Line and branch coverage | 90% | 97.4% lines, 95.7% branches | sign-off coverage |
| Mutants caught | 85% of 30, 14 of 20 control | 26 of 30 and one proved equivalent, 86.7%; 18 of 20 control (run C: 25 of 30, miss) | `signoff run --only bench,mutants` on 8f59fb3, runs/mutants.rst |
| Scan chains | 16, at most 600 flops, one domain each | 16: 13 core (7,788 flops), 2 lane (1,166), 1 slow (382); longest 600 | scan_chains.rpt, `make check_floorplan_final` |
| Instances | about 32,000 (plan) | 91,638 placed cells, among them 8 macros and 209 antenna diodes (fill left out) | sign-off placement |
| Core | 1.3:1 at 52% starting utilization | 2,169.60 x 1,666.98 um (3,616,680 um2), 52.4% at the floorplan | floorplan.rpt |
| Utilization after routing | 50 to 62% (plan) | 63.5% without fill (miss; run B 62.3%, trial run A 61.8%; run D, not signed off, 60.3% after routing with a setup miss) | `make check_floorplan_final`, runs/utilization.rst |
| Die | at most 3,705,000 um2 (goal) | 2,189.76 x 1,691.76 um (3,704,548 um2) | floorplan.rpt |
| Setup slack, every mode and corner | 0 or better | met: +0.799 ns in func and capture at the slow corner, +6.939 ns in shift | sign-off slack |
| Hold slack, every mode and corner | 0 or better | met: +0.061 ns at the fast corner, +0.130 ns typical, +0.210 ns slow, in every mode | sign-off slack |
| Slew, load and fanout | Liberty and SDC limits, fanout 8 | met at every corner | sign-off electrical |
| Clock pin slew, typical corner | 150 ps | 137.1 ps (u_conv.u_framer_a.stamp[30]), no pin over | sign-off clocks |
| Port register skew | 1.2 ns (scan_clk), per clock in func | met in every mode and corner | sign-off clocks |
| Insertion delay core / lane, from the port | 3.0 / 2.7 ns | 2.671 ns / 1.641 ns (lane_tx_clk), 1.513 ns (lane_rx_clk) | `make clock_report_final` |
| Skew core / lane | 0.6 / 0.5 ns | 0.531 ns / 0.385 ns (lane_tx_clk), 0.341 ns (lane_rx_clk) | `make clock_report_final` |
| Static IR drop per rail, fed at the chip's TopMetal2 crossings | 2.5% | 0.115% on VDD (1.38 mV), 0.124% on VSS (1.49 mV) | sign-off ir |
| Power, workload run | | 59.3 mW at the typical corner | sign-off power |
| DRC, LVS, antennas, routing | clean | DRC clean with the main and extra rules (density not checked), LVS pass, antennas 0, routing 0 violations | sign-off |
| Crossings | every crossing listed | pass, 18 of 18 items | sign-off crossings |
| Clock controllers: two pulses at 8.333 and 10.0 ns per capture | yes | pass | `make occ` |
| No control output unknown after each reset (four-state) | yes | pass | `make xprop` |
| Scan shift through every chain of the final netlist | yes | pass, 16 chains of the final netlist, 1,328 bits each | `make scan_shift` |
| Hand-off views read back against the routed block | yes | pass on run C's database: abstract and 9 timing models | `make handoff_check` |
| Sign-off in func, shift and capture | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass; mutants open (runs/signoff.rst) | `make signoff` |

## Status

The design is not signed off. The closing run of record is still closing run
C (runs/signoff.rst): `make` stage by stage in an empty build folder, synthesis
to the tree stage on 489d991 with e345927, routing, the timing ECO on c2f1af1
and `make signoff` on 66b8837, which gave SIGNOFF OPEN with 28 checks passing
and mutants open. Its figures are those of the table above, apart from the
mutants. Run C missed the mutant bar with 25 of 30 and one equivalent (83.3%
against 85%). A transmit underrun case in the corners run then caught the
RMII A flush mutant, and the mutation check on 8f59fb3 caught 26 of 30
(runs/mutants.rst, section 6.7). One item stays open under signoff/pending with
figure and cause: the placed utilization of the project's floorplan check
(63.5% against its window of 50 to 62%).

runs/utilization.rst traces run C's utilization to the flow's wire
estimates: the placement estimate and the global-route estimate both read
the data delay of run C's worst setup paths well above the extraction (the
global-route one by 39% on the median of 1,697 paths), so placement, the tree
stage and the repair on global routes buffered and upsized against delay
that the routed block does not have. Closing run D calibrated both estimates
(the placement capacitance at the ECO's value, the global-route layer
resistance and capacitance at half) and shared tie cells: it placed 60.3% of
the core after routing, against 63.5%, but its routed database missed setup
by 0.864 ns in func at the slow corner on the register read multiplexer's
long nets, which the halved global-route values had left unbuffered (slew
2.95 ns against a limit of 2.51 ns). Run D was stopped in its ECO and not
signed off, and the flow on main went back to run C's stages (commit
f7d1551); its figures and what the next attempt must check are in
runs/utilization.rst, section 8. Apart from the floorplan check below, the
RTL, constraints, bench and flow stages are those of run C (`git diff
66b8837 -- rtl constraints flow` shows only the check's failing case in
flow/Makefile.flow).

Since 66b8837 the floorplan check also follows each scan chain through every
buffer that repair put on a Q net, and requires each chain to end at its
scan_out port: it had stopped at such buffers and printed "longest 386" for
chains of 600. On run C's final database it now prints longest 600 and fails
only on utilization, as before. `.ci/run` passed on a clean clone of 724d7d9
with an empty HOME in 21 minutes; the commits after it change only records and this README.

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

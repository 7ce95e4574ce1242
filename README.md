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

*The routed block of the closing run (runs/signoff.rst, run B): 2,189.76 x
1,691.76 um die, eight SRAM macros, Metal1 to Metal5 for signals and TopMetal1
straps for the supplies.*

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), and the review
findings with the tests that cover them are in
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

The table gives each target and the measured result, with the run that made it.
"Sign-off" means run B of `make signoff` recorded in runs/signoff.rst (commit
de261ed, see Status); runs/signoff_release1.rst holds release 1.0's closing run
and runs/signoff_first.rst the first full sign-off.

| Target | Required | Measured | Run |
|---|---|---|---|
| Lane receive payload rate (bench_lane_rx_mbps) | at least 1,450 Mb/s | 1,497 Mb/s | sign-off bench, goals |
| Lane transmit payload rate (bench_lane_tx_mbps) | at least 1,450 Mb/s | 1,512 Mb/s | sign-off bench, goals |
| RMII ports at line rate both ways, no loss, no duplicate | yes | pass, no loss | sign-off bench |
| Bench runs, RTL and both netlists | all pass | 12 of 12; gate simulation 24 of 24 | sign-off bench, gatesim |
| Line and branch coverage | 90% | 97.4% lines, 95.7% branches | sign-off coverage |
| Mutants caught | 85% of 30, 14 of 20 control | 25 of 30 and one proved equivalent, 83.3% (miss); 18 of 20 control | sign-off mutants, runs/mutants.rst |
| Scan chains | 16, at most 600 flops, one domain each | 16: 13 core (7,788 flops), 2 lane (1,166), 1 slow (382); longest 600 | scan_chains.rpt, `make check_floorplan_final` |
| Instances | about 32,000 (plan) | 88,660 placed cells, among them 8 macros and 189 antenna diodes (fill left out) | sign-off placement |
| Core | 1.3:1 at 52% starting utilization | 2,169.60 x 1,666.98 um (3,616,680 um2), 52.4% at the floorplan | floorplan.rpt |
| Utilization after routing | 50 to 62% (plan) | 62.3% without fill (miss; trial run A 61.8%) | `make check_floorplan_final` |
| Die | at most 3,705,000 um2 (goal) | 2,189.76 x 1,691.76 um (3,704,548 um2) | floorplan.rpt |
| Setup slack, every mode and corner | 0 or better | met: +0.837 ns in func and capture at the slow corner, +6.979 ns in shift | sign-off slack |
| Hold slack, every mode and corner | 0 or better | -0.312 ns in shift (fast, 29 endpoints); -0.059 ns (slow) to -0.082 ns (fast) in func and capture (miss) | sign-off slack |
| Slew, load and fanout | Liberty and SDC limits, fanout 8 | met at every corner | sign-off electrical |
| Clock pin slew, typical corner | 150 ps | 153.4 ps on 15 registers behind gate copies (miss) | sign-off clocks |
| Port register skew | 1.2 ns (scan_clk), per clock in func | met in every mode and corner | sign-off clocks |
| Insertion delay core / lane, from the port | 3.0 / 2.7 ns | 2.666 ns / 1.474 ns (lane_tx_clk), 1.459 ns (lane_rx_clk) | `make clock_report_final` |
| Skew core / lane | 0.6 / 0.5 ns | 0.514 ns / 0.218 ns (lane_tx_clk), 0.177 ns (lane_rx_clk) | `make clock_report_final` |
| Static IR drop per rail, fed at the chip's TopMetal2 crossings | 2.5% | 0.11% on VDD (1.33 mV), 0.12% on VSS (1.47 mV) | sign-off ir |
| Power, workload run | | 54.6 mW at the typical corner | sign-off power |
| DRC, LVS, antennas, routing | clean | DRC clean with the main and extra rules (density not checked), LVS pass, antennas 0, routing 0 violations | sign-off |
| Crossings | every crossing listed | pass, 18 of 18 items | sign-off crossings |
| Clock controllers: two pulses at 8.333 and 10.0 ns per capture | yes | pass | `make occ` |
| No control output unknown after each reset (four-state) | yes | pass | `make xprop` |
| Scan shift through every chain of the final netlist | yes | pass, 16 chains of the final netlist, 1,328 bits each | `make scan_shift` |
| Hand-off views read back against the routed block | yes | pass on run B's database: abstract and 9 timing models | `make handoff_check` |
| Sign-off in func, shift and capture | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass; slack (hold), clocks (pin slew) and mutants open (runs/signoff.rst) | `make signoff` |

## Status

The design is not signed off. The closing run (runs/signoff.rst, run B) was made in a fresh clone with an
empty build folder. It started on commit e5b6c2e, went on from the clock tree
stage with 563cfe9 after a trial run had shown the tree builder copying the
RMII clock mux, and from detailed routing with the timing ECO of 2c2d251; the
sign-off command and the project's own checks ran on the files of de261ed,
which changes only signoff/pending and one crossing entry after 2c2d251. No
file that an earlier stage reads changed at either restart, so a clean run of
de261ed gives the same databases. The commits after de261ed add records,
pending rows and this README, and `git diff de261ed` shows no change to the
RTL, the constraints, the bench or a flow stage.

Against release 1.0 (runs/signoff_release1.rst), setup now meets in every
mode and corner (+0.837 ns at the slow corner, from -1.96 ns), after the
token allocator, translator and elimination changes of runs/rtl_timing.rst.
Slew, load and fanout pass, port register skew passes in every mode, the core
clock's insertion delay is 2.666 ns with 0.514 ns of skew (3.380 ns before),
crossings pass, and the timing ECO runs inside `make signoff` and passes its
own clock check. An egress gate fault that a new bench case found (a last
gate entry 10 ns before the cycle start ran into the next cycle) is corrected
in the RTL. The misses that stay are in signoff/pending with figure and
cause: hold at SRAM data pins (-0.312 ns in shift at the fast corner,
-0.059 to -0.082 ns in func and capture), the clock pin slew behind 15 gate
copies (153.4 ps against 150 ps at the typical corner), the placed
utilization (62.3% against 62%) and the mutant bar (25 of 30, where five
survivors change nothing at the ports). Hold was attempted at placement, on
global routes and in the ECO, and each of the others in one closing run, so
none of them is declared beyond reach. `.ci/run` passed on a clean clone of
de261ed with an empty HOME in 23 minutes while the closing run was using the
machine, and on a clean clone of e89f93f in 12 minutes; the commit after it
changes only this paragraph.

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

# spey_gw

spey_gw is the SpaceFibre-to-TSN Ethernet gateway block of a launcher avionics
chip. It joins one SpaceFibre lane, reached through an external SerDes, to two
RMII ports on the redundant A and B TSN networks. Frames from the lane leave on
both ports as IEEE 802.1Q frames with an IEEE 802.1CB redundancy tag, inside
their class's gate window; frames from the two networks are identified as
streams, duplicates are eliminated, and the survivors leave on the lane. Every
timestamp that crosses is restated in the receiving side's time. The block is
one flat design in IHP SG13G2 with eight SRAM macros and a 120 MHz core clock.

![spey_gw release 2.3: placed cells, the eight SRAM macros and the pin groups](doc/figures/spey_gw_routed.png)

*Release 2.3 as its release run built it (runs/release_2_3.rst), drawn
from its final GDS with the macro names and pin places of its final database
by the scripts of `make picture`: the 2,189.76 x 1,691.76 um die, the 88,976
placed logic cells (light blue, fill left out), the eight SRAM macros by
function, and the pin groups on their sides: core_clk and core_rst_n at the
northwest (red), AXI4-Lite and ctrl north (orange), the lane west (green),
both RMII ports east (purple) and scan south (grey).*

Release 2.3 is the signed-off block. Its
layout has an antenna diode (sg13g2_antennanp) within 40 um of every macro
input, clock pins included, and of every gate that a macro output drives,
because release 2.2's GDS breaks the kit's antenna rule at three SRAM
address inputs (u_lane_txq.u_buffer.u_macro A_ADDR[6], [7] and [8], at 246,
242 and 221 on Metal3 against 200, counting the SRAM's own metal). The
diodes go in before global routing, and the pins that the clock stages and
the repairs leave without one take theirs in a last stage on the routed
database, which also shares the ties of macro inputs and takes buffers with
slack one size down, so that the placed area stays within the floorplan's
range (doc/specification.rst, section 8; doc/design_review.rst, section 6).

The sources are release 2.2's. They hold the changes of releases 1.1 and 1.2,
release 2.0's thirteen repairs (RMII frames that end on a crs_dv toggle,
over-long frames, empty lane packets, the oversize rule, link loss inside a
lane-bound packet, the CRC-16 over the EDF's sequence number, gate list reads
while a list runs, rmii_rst_n near a frame's end, ctrl resets during a
register write, the reset levels read by other domains, base times far in
the past, TX_FRAMES at a reset, and the hold multipliers of the register
requests; doc/design_review.rst, section 3), release 2.1's two (the core
halves of the lane and RMII crossings and the AXI slave's handshake flops
change only on their own clock's edges, and RMII TX_FRAMES counts a frame
across an RMII reset; section 4) and release 2.2's two (the RMII
transmitters clear on the rmii_clk edge that samples the RMII reset, so that
TX_FRAMES counts a frame once when rmii_rst_n comes in the gap after it, and
the flops that sample reset levels are one-stage synchronizer wrappers;
section 5). The clock tree is balanced again on the extraction of the routed
tree, as in releases 2.1 and 2.2.

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), and the review
findings with the tests that cover them are in
[doc/design_review.rst](doc/design_review.rst).

## Releases

| Release | Commit | Content | Sign-off |
|---|---|---|---|
| 1.0 | 704bd65 | The block from RTL to GDS | `make signoff` from an empty build folder: SIGNOFF PASS, 29 passed (runs/signoff.rst, section 5) |
| 1.1 | 00bc56f | Release 1.0 with ECO 1 (eco/): four gates added on release 1.0's routed database | `make eco1_signoff`: SIGNOFF PASS, 30 passed, configuration signoff/spey_gw_eco1.toml; `--release` on its views: SIGNOFF PASS, 31 passed, record 22 of 22 (runs/eco1.rst) |
| 1.2 | 127aaa9 | Release 1.1 with ECO 2 (eco/): 78 cells added and 34 tie cells removed on release 1.1's routed database | Not signed off: its sign-off run found a short in LVS (runs/eco2.rst, sections 6 and 7), and release 2.0 replaces it |
| 2.0 | e76fb5a | The block laid out again from synthesis, with the changes of releases 1.1 and 1.2 folded into its sources and thirteen repairs (doc/design_review.rst, section 3) | Not signed off. `make signoff` on a clean clone: the sign-off command gave SIGNOFF PASS, 28 passed on the final views with the crossing list of e76fb5a, and the project's own checks passed but for the core clock skew (0.791 ns against 0.6 ns); hand-off views not built (runs/release_2_0.rst) |
| 2.1 | d8f8ddd | Release 2.0's sources with two more repairs (doc/design_review.rst, section 4) and the clock tree balanced again on the routed tree's extraction, laid out from synthesis | `make signoff` on a clean clone: SIGNOFF PASS, 28 passed in func, shift and capture, and every own check passed (core skew 0.515 ns); `make handoff_check`: abstract and 9 of 9 models (runs/release_2_1.rst, sections 9 and 10) |
| 2.2 | cd87f09 | Release 2.1's sources with two more repairs (doc/design_review.rst, section 5), laid out from synthesis | `make signoff` on a clean clone: SIGNOFF PASS, 28 passed in func, shift and capture, and every own check passed (core skew 0.434 ns); `make handoff_check`: abstract and 9 of 9 models (runs/release_2_2.rst, sections 3 to 5). Its GDS breaks the kit's antenna rule at u_lane_txq.u_buffer.u_macro A_ADDR[6], [7] and [8] (246, 242 and 221 on Metal3 against 200), which the sign-off command's antenna item does not see |
| 2.3 | fd1f4d1 | Release 2.2's sources, laid out from synthesis with a diode at every macro pin and a last stage on the routed database for the pins left bare, shared ties and smaller buffers (doc/design_review.rst, section 6) | `make signoff` on a clean clone, from the area ECO stage on: SIGNOFF PASS, 29 passed in func, shift and capture, and every own check passed (61.9% placed, a diode within 40 um of every macro pin, core skew 0.434 ns, strict antenna check without a failing gate); `make handoff_check`: abstract and 9 of 9 models (runs/release_2_3.rst, sections 7 to 9) |

Releases 2.0 to 2.3 are built by `make signoff` from their own sources, and
none of their cells come from an earlier release's database. Releases 1.1 and 1.2 were
ECOs on release 1.0's routed database (runs/eco1.rst, runs/eco2.rst). Their
RTL and bench patches are folded into the sources, and their scripts and
configurations stay in eco/ and signoff/, outside the build and CI, and run at
commit ab2d63b. The table gives release 2.3's figures beside release 2.2's,
each from its release run.

| Figure | Release 2.2 | Release 2.3 |
|---|---|---|
| Placed cells, fill left out | 87,043 | 88,984 |
| Synthesized cells | 68,892 | 68,892 |
| Scan flops (core, lane, slow) | 9,330 (7,751, 1,182, 397) | 9,330 (7,751, 1,182, 397) |
| Utilization at the floorplan, after routing | 52.5%, 61.9% | 52.5%, 61.9% |
| Antenna diodes at the macro pins | none | 2,532 |
| Setup slack, every mode and corner | +0.180 ns (func and capture, slow) | +0.110 ns (func and capture, slow) |
| Hold slack, every mode and corner | +0.073 ns (shift, fast) | +0.049 ns (shift, fast) |
| Core insertion and skew from the port | 2.604 ns, 0.434 ns | 2.616 ns, 0.434 ns |
| Lane insertion and skew (tx, rx) | 1.501 / 0.328, 1.492 / 0.364 ns | 1.534 / 0.339, 1.499 / 0.356 ns |
| Power, workload run, typical | 60.5 mW | 60.6 mW |
| DRC, LVS, antennas, routing | 0 (3 of 3), 13 of 13, 0, 6 of 6 | 0 (3 of 3), 13 of 13, 0, 6 of 6 |
| Antenna ratios on the GDS with the SRAM layouts | not checked at release; A_ADDR[6], [7] and [8] of the lane-bound buffer at 246, 242 and 221 on Metal3 against 200 | `make antenna_strict`: no failing gate, two gates of one a22oi at 201.0 on Metal4 stand |
| Bench, gate simulation, coverage | 12 of 12 (20 of 20 items), 24 of 24, 97.9% lines and 96.5% branches | 12 of 12 (20 of 20 items), 24 of 24, 97.9% lines and 96.5% branches |
| Mutants | pass, 27 of 30 and 20 of 20 control (survivors 4, 14 and 24) | pass, 27 of 30 and 20 of 20 control (survivors 4, 14 and 24) |
| Exceptions | 75,575 of 82,767 timed endpoints, 32 exceptions | 75,575 of 82,767 timed endpoints, 32 exceptions |
| Scan shift, clock controllers, four-state, reset levels, TX_FRAMES reset simulation, floorplan check | pass | pass, with a diode within 40 um of every macro pin |
| Hand-off views read back | abstract and 9 of 9 models | abstract and 9 of 9 models |

## Targets and results

The table gives each target and the measured result for release 2.3, with the
run that made it. "Sign-off" means release 2.3's release run, `make signoff` on
a clean clone recorded in runs/release_2_3.rst, sections 7 and 8; "sign-off's `make
X`" is the project's own check X as that `make signoff` ran it after the
sign-off command, on the final views of the same run. Release 1.0's figures are
in runs/signoff.rst.

| Target | Required | Measured | Run |
|---|---|---|---|
| Lane receive payload rate (bench_lane_rx_mbps) | at least 1,450 Mb/s | 1,497 Mb/s | sign-off bench, goals |
| Lane transmit payload rate (bench_lane_tx_mbps) | at least 1,450 Mb/s | 1,512 Mb/s | sign-off bench, goals |
| RMII ports at line rate both ways, no loss, no duplicate | yes | receive: no loss, no duplicate. Transmit with frames waiting: a miss, 88.5%, 97.8% and 96.1% of line rate with 46-, 500- and 1,492-byte packets (mean gaps 100.8, 99.0 and 302.1 rmii_clk cycles against 48) | sign-off bench; `make line_rate` on bf385d9 (release 2.2's sources, which release 2.3 shares) |
| Bench runs, RTL and both netlists | all pass | 12 of 12; gate simulation 24 of 24 | sign-off bench, gatesim |
| Line and branch coverage | 90% | 97.9% of lines, 96.5% of branches | sign-off coverage |
| Mutants caught | 85% of 30, 14 of 20 control | 27 of 30 (2 more proved equivalent), 20 of 20 control; survivors 4, 14 and 24 (registers without reset) | sign-off mutants |
| Scan chains | 16, at most 600 flops, one domain each | 16: 13 core (7,751 flops), 2 lane (1,182), 1 slow (397) | sign-off's `make check_floorplan_final` and `make scan_shift` |
| Instances | about 32,000 (the estimate of the requirements) | 88,984 placed cells with the 8 macros (fill left out), at STREAM_COUNT 32, the minimum of its range of 32 to 64; the 9,330 flops, the stream CAM, the SRAM wrappers' tie cells, the repair buffers and the macro pins' diodes set the size (specification, section 1.4) | sign-off placement |
| Core | 1.3:1 at 52% starting utilization | 2,169.60 x 1,666.98 um (3,616,680 um2), 52.5% at the floorplan | floorplan.rpt |
| Utilization after routing | 50 to 62% (plan) | 61.9% without fill | sign-off's `make check_floorplan_final` |
| Die | at most 3,705,000 um2 (goal) | 2,189.76 x 1,691.76 um (3,704,548 um2) | sign-off goals |
| Setup slack, every mode and corner | 0 or better | +0.110 ns at the slow corner (func and capture) | sign-off slack |
| Hold slack, every mode and corner | 0 or better | +0.049 ns at the fast corner (shift) | sign-off slack |
| Slew, load and fanout | Liberty and SDC limits, fanout 8 | met at every corner, 28 of 28 items | sign-off electrical |
| Clock pin slew, port register skew | 150 ps typical; 1.2 ns (scan_clk), per clock in func | met, 24 of 24 items (worst clock pin 139.4 ps) | sign-off clocks |
| Insertion delay core / lane, from the port | 3.0 / 2.7 ns | 2.616 ns / 1.534 ns (lane_tx_clk), 1.499 ns (lane_rx_clk) | sign-off's `make clock_report_final` |
| Skew core / lane | 0.6 / 0.5 ns | 0.434 ns (2.183 to 2.616 ns) / 0.339 ns (lane_tx_clk), 0.356 ns (lane_rx_clk) | sign-off's `make clock_report_final` |
| Static IR drop per rail, fed at the chip's TopMetal2 crossings | 2.5% | 0.158% (VSS), 0.111% (VDD) | sign-off ir |
| Power, workload run | | 60.6 mW at the typical corner | sign-off power |
| DRC, LVS, antennas, routing | clean | DRC 0 (3 of 3 items; SRAM interiors black boxes, density not checked), LVS 13 of 13, antennas 0, routing 6 of 6 | sign-off |
| Antenna ratios with the SRAMs' own metal and gates, a diode or driver counted from the layer that joins it | 200 (technology LEF); up to 220 on metal may stand | no gate over 220; two gates of one a22oi (_092725_) at 201.0 on Metal4 stand | sign-off's `make antenna_strict`; `make antenna_strict_fails` |
| A diode within 40 um of every macro input, clock pins included, and every gate that a macro output drives | yes | 2,056 macro inputs and 362 gates, none without one | sign-off's `make check_floorplan_final`; `make check_floorplan_fails` |
| Crossings | every crossing listed | pass, 17 of 17 items | sign-off crossings |
| Reset levels read by the logic that a reset leaves running, on its own clock too, or sampled outside spey_sync | none | none beyond seven written exceptions; five flops on release 2.1's sources (both MACs' sent-frame toggles and the three samplers of the top level) | sign-off's `make reset_levels`; `make reset_levels_fails` |
| TX_FRAMES with rmii_rst_n 0.1, 0.2 and 5 ns before an rmii_clk edge in the gap, the transmitter's state cleared 0.3 ns after its count | one count for the frame | one each time; release 2.1's MAC counts two at 0.1 and 0.2 ns | sign-off's `make tx_done_reset`; `make tx_done_reset_fails` |
| Clock controllers: two pulses at 8.333 and 10.0 ns per capture | yes | pass | sign-off's `make occ` |
| No control output unknown after each reset (four-state) | yes | pass | sign-off's `make xprop` |
| Scan shift through every chain of the final netlist | yes | pass, 16 chains | sign-off's `make scan_shift` |
| Timing exceptions | each with its reason, none wider than it | 32 exceptions reaching 75,575 of 82,767 timed endpoints | sign-off exceptions |
| Hand-off views read back against the routed block | yes | abstract and 9 of 9 models | `make handoff_check` on the release run's views |
| Sign-off in func, shift and capture | SIGNOFF PASS | SIGNOFF PASS, 29 passed (not applicable: frozen, rebuilt, levels, faults, record) | sign-off |

## Status

Release 2.3 (commit fd1f4d1) is signed off and is the release for chip
assembly. Its release run was `make signoff` on a clean clone. The stages
from synthesis to the last timing ECO round were copied from the same
sources' first layout, whose inputs are unchanged, and the run went on from
the area ECO stage. It gave SIGNOFF PASS, 29 passed in func, shift and
capture at every corner, and every own check after it passed: scan shift,
clock controllers, four-state, reset levels, the TX_FRAMES reset simulation,
the clock report (core skew 0.434 ns), the floorplan and scan check (61.9%
placed and a diode within 40 um of every macro pin), the bench, the egress
gate reset testbench and the strict antenna check (no failing gate, and two
gates of one a22oi stand at 201.0 on Metal4). `make handoff` built the views
from a copy of the same final database, `make handoff_check` read the
abstract and all nine models back, and `make handoff_check_fails` saw the
check reject its three bad cases. A run of the sign-off command with its
release bars (`--release`) on the same views was stopped unfinished, after 21
items had passed and none had failed, so it gave no verdict. The transmit line rate
stays a listed miss (signoff/pending). The area ECO stage took seven runs to
pass, and runs/release_2_3.rst, section 7, records each stop.

Release 2.2 (commit cd87f09) was signed off, and its GDS breaks the kit's
antenna rule at three SRAM address inputs (u_lane_txq.u_buffer.u_macro
A_ADDR[6], [7] and [8], at 246, 242 and 221 on Metal3 against 200), which the
sign-off command's antenna item does not see, so it must not go to chip
assembly.

Every repair of releases 2.0, 2.1 and 2.2 has a bench case or check that fails
on the RTL before it and passes after it (doc/design_review.rst, sections 3 to
5), and each fault in its section 6 has a check that fails on it.
`.ci/run` passed with an empty HOME on a clean clone of commit 1299fee.

Release 2.1 (commit d8f8ddd) was signed off and stays buildable at its commit
(runs/release_2_1.rst). Release 2.0 (commit e76fb5a) was not signed off: its core clock skew was
0.791 ns against 0.6 ns (runs/release_2_0.rst). Releases 1.0 (commit 704bd65)
and 1.1 (commit 00bc56f) are signed off (runs/signoff.rst, section 5;
runs/eco1.rst).

## Known limitations

The table lists what a user of release 2.3 must know, with the file and section
that record it.

| Item | Effect | Recorded in |
|---|---|---|
| Transmit line rate | With frames waiting, the store selects the next frame only when the last one's transmit time, with its 1,000 ns allowance, has run out, so port A leaves mean gaps of 100.8, 99.0 and 302.1 rmii_clk cycles with 46-, 500- and 1,492-byte packets (88.5%, 97.8% and 96.1% of line rate, `make line_rate` on release 2.2's sources), against the 48 cycles of the IEEE 802.3 gap. `make line_rate` measures it and fails | doc/design_review.rst, section 3 |
| Pending gate list change | A frame is held at a pending change even where the new list would keep its class open | doc/design_review.rst, section 2 (case C5) |
| Change-time search | A cycle start less than 59 x (TSN_STEP - 8 ns) + 1 ns beyond the request plus 512 ns (21 ns at the reset step) can be passed over for the next one; with TSN_STEP above 8.5 ns the longest search can end after the change time; a base more than 2^58 cycle times back (cycle times of 64 ns or less) is not caught up | doc/interface.rst, section 2.6 |
| CONFIG_CHANGE in the cycle in which a pending change comes due | The swap takes place a cycle later and clears the pending flag, so the new request's result is not applied. Found by reading the RTL, not tested | doc/design_review.rst, section 3 |
| Oversize credit | A frame is credited against the open time that the read-ahead sees from the entry it has reached, so a frame that fits a window whose opening entry is shorter than the read-ahead's walk but not the part seen is dropped; the gate could not send it either | doc/specification.rst, section 4.2 |
| Gate list contents after reset | An administrative entry not written since reset reads back undefined data, and ADMIN_LENGTH must not exceed the entries written | doc/interface.rst, section 2.6 |
| AXI slave at a core or ctrl reset | The AXI slave, which the ctrl reset resets, reads answer flops that core_rst_n clears at once, and the register request toggle, which the core reset resets, reads the ready that the slave's flops make in the ctrl_clk cycle before the ctrl reset clears them. `make reset_levels` lists the seven registers as written exceptions, with reasons argued from the RTL and not tested at the edge | doc/design_review.rst, sections 4 and 5 |
| RMII transmit at rmii_rst_n | txd and tx_en stop at the first or second rmii_clk edge after rmii_rst_n is asserted, not at once, so rmii_clk must run for the transmitters to enter reset | doc/specification.rst, section 7.3 |
| One-stage reset level synchronizers | u_lane_up_core, u_rmii_up_core, u_rmii_up_rmii and u_ctrl_up_ctrl have one stage, so that the core levels fall no later than a Gray pointer that the far reset clears. Each has the setup or recovery slack of its readers' paths to settle: 3.718, 4.403, 14.546 and 14.718 ns in func at the slow corner (`make sampler_slack` on release 2.3's sign-off views) | doc/specification.rst, section 7.3 |
| LOST after a link loss | A lane-bound packet cut by a link loss is counted when its end page is freed, up to about 120 us later, so a lane or core reset before then loses the count; frames in the retry buffer at the loss are lost without a count | doc/specification.rst, section 2.4 |
| Read-ahead restart at a list change | When a list change falls in the cycle in which the read-ahead restarts, the walk reads at most one entry past the new list's length and discards it | doc/design_review.rst, section 2 (W8) |
| Lane hold-off | The 512-cycle hold-off after a reset or link loss assumes a lane round trip under 250 words | doc/specification.rst, section 2.4 |
| Live register reads | Reads of the time base's high word, the counters and the elimination table data are one-cycle paths across the die into u_regs.answer_rdata | doc/design_review.rst, section 2 |
| Register access timing | The registered unit select and the two-cycle request paths were not reviewed as the plan was | doc/design_review.rst, section 2 |
| Recovery window edge | The top-level bench does not probe plus or minus 24 around the window; only the u_frer unit testbench does | doc/design_review.rst, section 2 |
| At-speed patterns | The two-cycle register read paths stay in capture, so the chip's pattern generation must mask the captures at the D pins of u_regs.answer_rdata; not checked here | runs/constraints.rst, section 5; doc/integration.rst, section 6.3 |
| Density | Not checked at block level, so the chip's fill and density check must cover the block | doc/integration.rst, section 8 |
| SRAM interiors | Black boxes to the sign-off command's DRC and LVS | doc/integration.rst, section 9.2 |
| Antennas inside the SRAMs | The sign-off command's antenna item sees of a macro only what its LEF states. `make antenna_strict` stands in for the metal and gates inside the SRAMs, on the final GDS, with each diode or driver counted from the layer that joins it | doc/specification.rst, section 8 |

## Test command

    .ci/run

which runs `make ci`: the sign-off tool's lock, design, bench, coverage and
mutant checks, the flow from synthesis through global placement (which fails on
an unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), the floorplan and scan check and its failing case
(which must also name macro pins without a diode beside them),
`signoff run --early` on the placed database, the project's bench with the
hold checks of the two-cycle configuration reads and the IRQ_STATUS clear
(`make bench`), the egress gate reset testbench (`make gate_reset`), the clock
controller simulations, the four-state simulation with its failing case, the
reset-level check with its failing cases (`make reset_levels
reset_levels_fails`), the simulation of TX_FRAMES at an RMII reset in the
gap with its failing case (`make tx_done_reset tx_done_reset_fails`), the
bench's credit run on a lane transmitter with a credit fault, which must fail
(`make bench_credit_fails`), and the strict antenna check on a GDS of gates on
long wires, which must fail the unprotected ones (`make
antenna_strict_fails`).

`make signoff` (outside CI, hours on this machine) builds the block from
synthesis to GDS, with the timing ECO rounds and the area ECO stage on the routed database, runs
`signoff run signoff/spey_gw.toml --record` in every mode and corner, and then
the project's own checks on the final views: the scan shift simulation of the
final netlist, the clock controller, four-state and reset-level checks, the
TX_FRAMES reset simulation, the insertion delay and skew report on the extracted routed database, the
floorplan and scan check (with the diode beside every macro pin), the bench, the egress gate reset testbench and the
strict antenna check on the final GDS with the SRAM layouts (`make
antenna_strict`, over half an hour). It fails if any of them fails.

`make handoff` builds the views for chip assembly from the final database into
build/handoff (GDS, LEF abstract, timing models per mode and corner, netlists,
SPEF and SDC), and `make handoff_check` reads them back; doc/integration.rst
describes them for the chip team. `make line_rate` measures the transmit
interframe gaps (outside CI and `make signoff`, and it fails, see Known
limitations).

The ECO scripts and patches of releases 1.1 and 1.2 (eco/, and
signoff/spey_gw_eco1.toml, spey_gw_eco2.toml and spey_gw_survivors.toml) are
folded into release 2.0's sources and are outside the build and CI. They run
at commit ab2d63b, whose Makefile includes them (`make eco1_signoff`,
`make eco2_signoff`, `make survivors_proofs`).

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
hours on this machine with 15 cores (release 2.2's release run, without its passes that failed: 1 hour 10 minutes from synthesis to the routed database, 1 hour 32 minutes from the clock sinks stage to the final GDS, 1 hour 10 minutes for the sign-off command beside the hand-off build and 8 minutes for the own checks; release 2.3 adds the area ECO stage, 30 minutes, and the strict antenna check, about 50 minutes). `make handoff` reads the final
database that `make signoff` left in build/flow/final and takes about 30
minutes. `make picture` draws the layout picture from the final GDS, and
`make integration_figures` prints the pin, supply strap and row figures of
the integration notes from the final database.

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
| signoff/ | the block's sign-off configuration, locked limits and open items, and the configurations of releases 1.1 and 1.2 (run at commit ab2d63b) |
| eco/ | ECO 1 and ECO 2 of releases 1.1 and 1.2 and the survivors' proofs, folded into release 2.0's sources; outside the build, run at commit ab2d63b |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table of runs, records of the runs that decided something, and the sign-off figures (signoff.csv) |

.. ============================================================================
.. constraints.rst  Reach of the timing exceptions
.. ============================================================================

======================================
Run record: reach of timing exceptions
======================================

1 Exceptions and their count
============================

The mode constraints (spey_gw_func.sdc, spey_gw_shift.sdc, spey_gw_capture.sdc)
share the resets and electrical settings of spey_gw_common.sdc and the crossing
bounds of spey_gw_crossings.sdc. The sign-off command records, at the slow
corner of each mode, how many endpoints every exception reaches, and reports
the sum as excepted_endpoints. An endpoint is counted once for each exception
and each mode that reaches it. A bound and its hold cut therefore count the
same endpoint twice, and the figure is no share of the timed endpoints. The
first full sign-off (runs/signoff_first.rst) gave these figures:

.. code-block:: text

   timed_endpoints 73520
   exceptions 30
   excepted_endpoints 72398

The counts below are the command's own lines (``covers`` in
timing/MODE/slow_1p08V_125C/audit.tsv). They were checked in a separate
OpenSTA session on the routed views of the same run: the netlist
final/spey_gw.v, the slow-corner SPEF that sign-off extracted, and the slow
Liberty of the cells and SRAMs from the kit. In that session every exception
was recorded instead of applied, and its -from, -through and -to were searched
with ``find_timing_paths -unconstrained``. Both counts agree for every
exception but the reset hold cut in func, where the search also reaches five
input pins that hold no timing check (33 against 28). That session was a
scratch script outside the repository.

2 Count before the change
=========================

The table gives the endpoints that each exception reached in the first full
sign-off, by mode. Lines are those of that run's files.

=========================================  ==========================  ======  ======  =======
Exception                                  Site                        func    shift   capture
=========================================  ==========================  ======  ======  =======
Reset bound, set_max_delay                 common.sdc:40                   28   8,487    8,487
Reset hold cut                             common.sdc:41                   28   8,487    8,487
Read offsets, multicycle setup             common.sdc:51                   32      32       32
Read offsets, multicycle hold              common.sdc:52                   32      32       32
Configuration reads, multicycle setup      common.sdc:58                   36      36       36
Configuration reads, multicycle hold       common.sdc:59                   36      36       36
Scan data pins, set_max_delay              func.sdc:108                 9,293       -        -
Scan data pins, hold cut                   func.sdc:109                 9,293       -        -
scan_out false path                        func.sdc:114                    16       -        -
Scan flops' D pins, false path             shift.sdc:66                     -   9,276        -
Synchronizer first stages, bound           crossings.sdc:43                62       -       36
Synchronizer first stages, hold cut        crossings.sdc:44                62       -       36
FIFO words, bound                          crossings.sdc:47               498       -      456
FIFO words, hold cut                       crossings.sdc:48               498       -      456
Test clock pairs, bound                    crossings.sdc:51                 -       -    4,002
Test clock pairs, hold cut                 crossings.sdc:52                 -       -    4,002
Total                                                                  19,914  26,386   26,098
=========================================  ==========================  ======  ======  =======

Three groups make 61,810 of the 72,398. The reset bound and its hold cut in
the two test modes reach 8,487 endpoints each (7,871 reset pins and 616 D pins
behind the synchronizer bypass), the bound and hold cut on the scan data pins
in func 9,293 each, and the cut on the D pins of the scan flops in shift 9,276.

3 Changes
=========

Reset bound in func
   The bound named every register (9,319) while its comment says that the
   resets reach only their synchronizers. It now names the reset pins of the
   14 two-flop reset synchronizers by leaf-pin pattern
   (``u_rst_*.stage*/RESET_B`` and ``u_*_down_*.stage*/RESET_B``, 28 pins).
   The count stays at 28, because in func the ports reach nothing else. The
   test modes keep every register, as their comment states, through the
   bypass.

Register reads
   The two-cycle reads into u_regs.answer_rdata end at the D pins of
   answer_rdata instead of its cells. Before, they also reached four scan data
   pins of answer_rdata, which the scan data cut already holds in func and
   shift. They stay in the common file: in capture a scanned state need not
   follow the access protocol that holds the offsets, so at-speed patterns
   must not observe these D pins (section 5).

Scan data bound in func
   The bound covered all 9,293 scan data pins, while its reason is that chains
   join registers of clocks that are unrelated in func. It now covers the 150
   links that do: 67 from lane_rx_clk into lane_tx_clk, 66 the other way, 1
   from rmii_clk into ctrl_clk and the 16 scan_in ports. The SDC finds them by
   walking from each scan data pin back through buffers, delay cells and
   inverters to a register output or an input port. The other 9,143 links
   keep their setup check, with a worst slack of +4.79 ns at the slow corner
   (u_tsx.lane_step[14] into u_frer.data_stream_vid[4]/SCD). The hold cut on
   every scan data pin stays.

Shift mode D pins
   The list scan_data_pins was renamed scan_flop_functional_d_pins, and its
   false path carries its reason as a -comment as well.

4 Count after the change
========================

The sign-off command ran again on the same routed views with the changed
constraints (``signoff run signoff/spey_gw.toml -j 2 --only
sdc,exceptions,constrained,slack``, commit b063bf1):

.. code-block:: text

   figures: period_ns=8.333 setup_slack_ns=-4.8783 hold_slack_ns=-0.21669
   timed_endpoints=73520 exceptions=30 excepted_endpoints=62975
   max_delays_ns=76.333 multicycles=3

The table compares the endpoints of each exception, summed over the modes.

=========================================  ==========================  =======  =======
Exception                                  Site after                  Before   After
=========================================  ==========================  =======  =======
Reset bound, set_max_delay                 common.sdc:39                17,002   17,002
Reset hold cut                             common.sdc:40                17,002   17,002
Read offsets, multicycle setup and hold    func.sdc:176, 177               192       64
Configuration reads, multicycle            func.sdc:183, 184               216       64
Scan data pins, set_max_delay              func.sdc:151                  9,293      150
Scan data pins, hold cut                   func.sdc:157                  9,293    9,293
scan_out false path                        func.sdc:162                     16       16
Scan flops' D pins, false path             shift.sdc:68                  9,276    9,276
Synchronizer first stages                  crossings.sdc:43, 44            196      196
FIFO words                                 crossings.sdc:47, 48          1,908    1,908
Test clock pairs                           crossings.sdc:51, 52          8,004    8,004
Total                                                                   72,398   62,975
=========================================  ==========================  =======  =======

By mode the total went from 19,914 to 10,763 in func, from 26,386 to 26,250
in shift and from 26,098 to 25,962 in capture. These counts were measured on
the trial of section 5, with the register reads in func only. Capture now
carries the same register read exceptions as func, which this table does not
count.

5 Exposed paths
===============

Every slack item of func and shift is unchanged at every corner, as is every
hold item: func setup stays at -3.5813 ns with 547 of 19,652 endpoints
missing.

A trial that kept the two-cycle reads in func only, and timed them over one
core cycle in capture, moved capture setup at the slow corner from -2.74 to
-4.88 ns (447 endpoints, all 32 answer_rdata D pins among them). The worst
path runs from u_frer.access_addr[2] to u_regs.answer_rdata[25]. These are
paths of an at-speed capture, where the launch pulse moves the scanned read
offsets and the capture pulse samples answer_rdata one period later. The core
scan domain has 12 flops to spare (runs/rtl_timing.rst), so registered read
stages in nine units (288 flops) cannot be added within 16 chains. The
two-cycle reads therefore stay in capture, and the chip's pattern generation
must mask answer_rdata in at-speed patterns (doc/integration.rst). The
project has no pattern generator of its own, so this masking is a
requirement on the chip's test program and is not checked here.

6 Exceptions inside one clock
=============================

Sign-off does not prove multicycle paths or false paths inside one clock, and
lists them. On the present constraints (commit 07fa284 and later), the early
sign-off of ``make ci`` on a clean clone of 704bd65 printed:

.. code-block:: text

   note: not proved here, and so in need of the project's proof or assertion:
   the multicycle paths, or false paths inside one clock, at
   constraints/spey_gw_common.sdc:61, constraints/spey_gw_common.sdc:62,
   constraints/spey_gw_common.sdc:81, constraints/spey_gw_common.sdc:82,
   constraints/spey_gw_common.sdc:88 and 3 more

The note does not name the last three. The multicycle at common.sdc:89 is the
hold half of line 88, and of the other exceptions only the hold cut at
func.sdc:165 and the cut at shift.sdc:72 stay inside one clock, so they are
taken to be those three. Before 07fa284 the register exceptions stood in
spey_gw_func.sdc (lines 176, 177, 183 and 184 in the first count of this
record) and the request paths had none. The table gives the evidence for
each.

=================  ================================================================
Site               Evidence
=================  ================================================================
func.sdc:165       OpenSTA, with the case analysis of func on the final netlist,
                   gives SCE = 0 on all 9,293 scan flops (9,230 sg13g2_sdfrbpq_1,
                   63 sg13g2_sdfrbpq_2), so no scan data pin is selected.
common.sdc:61, 62  Register requests, func only. The immediate assertion in
                   spey_regs that, while a new request toggle is not yet seen, no
                   access is pending, active or starting and no unit is selected;
                   the request flops are loaded only with the toggle, so the core
                   side uses them no earlier than two core cycles later.
common.sdc:81, 82  Immediate assertions in spey_regs (collection only while no
                   unit is selected, a selection only in the first cycle of an
                   access, no new request while one is served) and in each unit
                   that registers a read offset: spey_conv_registers, spey_frer,
                   spey_lane_txq_core and spey_tsx (no selection while
                   reg_ready is high).
common.sdc:88, 89  The selection assertion in spey_regs, and the two concurrent
                   assertions of spey_config_hold_check
                   (tb/spey_config_hold_check.sv), bound for every register of
                   the list in spey_frer, spey_conv_registers, spey_tsx and
                   spey_egress_gate (both ports). written_only_when_selected
                   fails when a register changes at an edge that does not end
                   its own unit's access_write cycle, and held_for_answer when
                   it changes at the edge after reg_ready. The sign-off bench
                   does not run this checker (see below).
shift.sdc:72       OpenSTA, with the case analysis of shift, gives SCE = 1 on all
                   9,293 scan flops. The scan shift simulation through all 16
                   chains of the final netlist passed in runs/signoff_first.rst
                   and in every closing run since.
=================  ================================================================

The SCE figures of func.sdc:165 and shift.sdc:72 were read on the netlist of
the first full sign-off (9,293 scan flops) and were not counted again on the
release netlist, which has 9,336.

The bench runs the assertions. Verilator 5.046 evaluates immediate assertions
without --assert (a failing one stops the run with ``%Error: ... 'assert'
failed``, which was tried on a small case), and the sign-off bench passed all
20 items on the RTL in runs/signoff_first.rst. The false path to scan_out at
func.sdc:170 is not inside one clock, because scan_clk reaches no register in
func.

spey_config_hold_check binds to RTL modules, which have no instance in a flat
netlist, so it does not run in the gate-level runs. A Verilator elaboration of
the bench on a flat synthesized spey_gw, with the RTL and the checker compiled
after it as the sign-off command does, held no instance of it. The file is not
in the bench's list in design.json, because the sign-off design check refuses a
bench file that binds into the design. A copy of the project with the file
listed gave this, while its bench passed 20 of 20 items:

.. code-block:: text

   fail bench/inside: 19 places where the bench reaches inside the design:
   tb/spey_config_hold_check.sv:39 bind spey_frer, ...

The project's own bench (``make bench``, BENCH_CHECKS in the Makefile)
therefore carries the checker in all 12 runs of design.json. CI runs
``make bench`` beside the sign-off command's bench check, and ``make signoff``
runs it among the project's own checks. All 12 runs passed on the RTL. In a
scratch copy of the RTL outside the repository, spey_egress_gate was changed
to toggle gate_enable on every frame_sent. With the checker, every run but
frer stopped, for example the gates run:

.. code-block:: text

   [117237000] %Error: spey_config_hold_check.sv:22: Assertion failed in
   spey_gw_tb.dut.u_egress_b.u_gate.u_hold_gate_enable.written_only_when_selected:
   'assert' failed.
   %Error: tb/spey_config_hold_check.sv:22: Verilog $stop

Without the checker the same copy failed only the gates run, with
``BENCH FAIL 6 errors``.

7 Check results
===============

The table gives the checks of this run.

============  ======  ==================================================================
Check         Result  Detail
============  ======  ==================================================================
sdc           PASS    34 of 34 items
exceptions    PASS    3 of 3 items, 0 of 30 exceptions without a reason or a path
constrained   PASS    26 of 26 items
slack         OPEN    46 of 57 items, on the pending list
============  ======  ==================================================================

8 Not done
==========

- Only the slow corner was counted. The command records exception reach
  there alone.
- The flow reads spey_gw_func.sdc from placement on, and was not run again
  with it. Read by OpenROAD on the placed database of the same run, before the
  clock tree, the file gave the same 28 reset pins and 150 links, and took
  8.9 s.
- A chain link through any cell other than a buffer, delay cell or inverter
  is taken to join two clocks and stays bounded.
- In the test modes the reset bound still reaches 616 D pins and the hold cut
  36 clock gate enables through logic behind the bypass. Their comment
  covers every register, and the tester holds the resets still, so they were
  left as they are.
- The checker of the two-cycle configuration reads runs in the project's own
  bench and not in the sign-off command's bench or its mutant runs (section 6),
  so a mutant that breaks the hold of a configuration register is caught there
  only by a functional miss. Assertions in the units themselves would run in
  every bench of the sign-off command, but they are an RTL change.

9 Release netlist
=================

9.1 Count
---------

The release run (runs/signoff.rst, section 5, commit 704bd65) recorded:

.. code-block:: text

   figures: ... timed_endpoints=82264 exceptions=32 excepted_endpoints=77726
   max_delays_ns=76.333 multicycles=3

Closing run G had recorded 88,526 excepted endpoints on the same netlist
(runs/signoff.csv of commit 5197355). For a before and after on one netlist,
the sign-off command ran once more on the release run's views with the
constraints of commit 4f1d701, the last before the narrowing below
(``signoff run signoff/spey_gw.toml --only exceptions`` in a scratch worktree
of 4f1d701 whose build folder was the release run's): it gave 88,526, run G's
figure. The table sums the command's ``covers`` lines of
timing/MODE/slow_1p08V_125C/audit.tsv by site, for both runs. A site inside
spey_gw_crossings.sdc is counted once for each crossing that the loop bounds.
Sites are those of the release commit; before the change the register
exceptions stood four lines higher in spey_gw_common.sdc and the func and
shift sites four lines higher in their files.

===========================================  ===================  =======  =======  =======  =======  =======  =======
Exception                                    Site                 func     shift    capture  func     shift    capture
                                                                  before   before   before   after    after    after
===========================================  ===================  =======  =======  =======  =======  =======  =======
Reset bound, set_max_delay                   common.sdc:44        28       8,546    8,546    28       8,546    8,546
Reset hold cut                               common.sdc:45        28       8,546    8,546    28       8,546    8,546
Register requests, multicycle setup          common.sdc:61        5,336    0        5,336    5,336    -        -
Register requests, multicycle hold           common.sdc:62        5,336    0        5,336    5,336    -        -
Read offsets, multicycle setup               common.sdc:81        32       32       32       32       -        32
Read offsets, multicycle hold                common.sdc:82        32       32       32       32       -        32
Configuration reads, multicycle setup        common.sdc:88        32       32       32       32       -        32
Configuration reads, multicycle hold         common.sdc:89        32       32       32       32       -        32
Synchronizer first stages, bound             crossings.sdc:43     62       -        36       62       -        36
Synchronizer first stages, hold cut          crossings.sdc:44     62       -        36       62       -        36
FIFO words, bound                            crossings.sdc:47     643      -        601      643      -        601
FIFO words, hold cut                         crossings.sdc:48     643      -        601      643      -        601
Test clock pairs, bound                      crossings.sdc:51     -        -        5,520    -        -        5,520
Test clock pairs, hold cut                   crossings.sdc:52     -        -        5,520    -        -        5,520
Scan links between clocks, set_max_delay     func.sdc:159         163      -        -        163      -        -
Scan data pins, hold cut                     func.sdc:165         9,336    -        -        9,336    -        -
scan_out false path                          func.sdc:170         16       -        -        16       -        -
Scan flops' D pins, false path               shift.sdc:72         -        9,319    -        -        9,319    -
Total                                                             21,781   26,539   40,206   21,781   26,411   29,534
===========================================  ===================  =======  =======  =======  =======  =======  =======

A dash is an exception that the mode does not apply; a 0 one that it applies
and that reaches nothing.

9.2 What grew since section 4
-----------------------------

Section 4 explained 62,975 endpoints and 30 exceptions on 73,520 timed
endpoints of the first full sign-off's netlist. Run G's 88,526 grew from
them as follows, on the netlist that the table above counts:

- The register request multicycle (two exceptions) came with commit 07bfe7a,
  after section 4 was written, and was applied in func and capture: 21,344
  endpoints. Its reach is every core_clk endpoint fed by the request flops:
  the units' write decode, their configuration registers and the enables of
  the clock gates in front of them.
- The register read multicycles were applied in capture as well as func
  (section 4 counted them in func only, 128 more), and in shift too, where
  they reached the same 32 D pins of answer_rdata (128 more).
- The scan flops grew from 9,293 to 9,336 (the scan data hold cut in func
  and the D pin cut in shift, 86 more), and the registers that the reset
  bound and its hold cut reach in the test modes from 8,487 to 8,546
  (236 more).
- The FIFO word bounds and the test clock pair bounds reach 145 and 1,518
  endpoints more a mode and exception than in section 4, and the timed
  endpoints grew from 73,520 to 82,264. The clock tree stage now copies the
  clock gates (runs/clock_tree.rst), 440 in the synthesized netlist against
  3,235 in the release run's final netlist, and each copy's enable is an
  endpoint; the early sign-off of ``make ci`` on the placed database, before
  the copies, counts 73,879 timed endpoints, 498 and 456 for the FIFO word
  bounds and 3,992 for the test clock pairs. Which endpoints make the rest of
  the growth was not traced.

9.3 Narrowed
------------

Two exceptions reached more than their reason needs, and commit 07fa284
narrowed them (section 6; the constraint files give the reasons):

- The register request multicycle is applied in func alone. In capture the
  request flops run on scan_clk, and the bound between scan_clk and core_clk
  of crossings.sdc:51 and 52, which takes precedence, already governed those
  10,672 endpoint counts. In shift scan_clk is the only clock and it reached
  nothing.
- The register read multicycles are applied in func and capture. In shift the
  D pin cut of shift.sdc:72 already holds answer_rdata, so the four
  exceptions' 128 endpoint counts there are gone.

The total fell from 88,526 to 77,726 on the same netlist, 10,800 fewer, all
in capture and shift; func keeps its 21,781. The setup and hold slack of
every register data pin and output was compared before the change, in a
scratch OpenSTA session on a preliminary routed database (9 scenes, 39,479
pins): it was equal in all three modes. On the release netlist the sign-off
command's slack check gives run G's figures (runs/signoff.rst, section 5).

The other exceptions were read against their reasons and left as they are:
the reset bound and its hold cut name every register in the test modes as
their comment says, the scan cuts name exactly the scan flops of the mode,
and the crossing bounds name their synchronizer stages and FIFO words by
pattern. The request multicycle in func reaches 5,336 endpoints, every path
from the request flops into core_clk, which its reason covers: the flops
change only with the request toggle, and no core logic uses them until two
core cycles later (the spey_regs assertion of section 6).

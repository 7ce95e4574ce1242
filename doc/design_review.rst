.. ============================================================================
.. design_review.rst  Review findings of the spey_gw plan and their cover
.. ============================================================================

==========================
spey_gw design review
==========================

1 Findings
==========

The plan was read against the requirements before design work, case by case.
A second reading of the plan raised six more cases (C1 to C6), and the protocol
models raised further ones (M1 to M9). B1 came from the bench checks of requests that meet. Each row below gives the failing case, its
severity, the fix taken or the reason for none, and the test or run that covers it.
Bench runs are named by their ``+test`` argument. Model runs are targets of
``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two VCs interleave 1,522-byte packets frame by frame. Each class fills
       most of its pages, no token is granted, neither frame completes and
       nothing is freed.
     - High
     - Space is reserved in blocks before tokens are granted (section 4.2 of the
       specification). A head frame longer than every window of its class is
       dropped and counted.
     - ``make model`` egress_alloc and egress_alloc_quiet; bench run ``credit``;
       unit testbench of u_egress (oversize drop).
   * - R2
     - One token brings more than one page: a data frame that starts a packet
       grows by its header, and one frame can start several short packets.
     - High
     - A data frame carries one packet only, so one token brings at most 5
       blocks. The header is not stored. Tokens are granted against 5 free
       blocks in both buffers.
     - Assertion in u_egress that free blocks never go negative; bench run
       ``credit``.
   * - R3
     - Words are delivered before the frame's CRC-16 and sequence number are
       known, so a replay or a damaged frame reaches both RMII ports.
     - High
     - Provisional writes, commit at the end word, rewind on a bad CRC, gap or
       repeat.
     - Bench run ``lane_errors`` (CRC error in the last word, lost ACK forcing a
       replay), compared byte for byte on both ports.
   * - R4
     - Elimination commits before the FCS is known, so an intact copy is
       discarded after a damaged first copy.
     - High
     - Pending mark at E8, committed or cleared by the copy's FCS result.
       A copy that meets a pending entry is held as a standby copy.
     - ``make model`` elimination; bench run ``frer``; unit testbench of u_frer.
   * - R5
     - The lane throughput target cannot be met as a sustained rate, because the
       RMII ports drain at 200 Mb/s in all.
     - High
     - The figures are burst rates, as the specification defines them.
     - Bench run ``workload`` (FIGURE lane_rx_mbps and lane_tx_mbps).
   * - R6
     - A VC without credit blocks the lane-bound path, for good if a token is
       lost.
     - High
     - Per-VC release order on the lane side; tokens carry sequence numbers and
       are retried.
     - Bench run ``credit`` (one VC withheld, a damaged token each way);
       ``make model`` lane_retry.
   * - R7
     - A crossing reset from one side only replays pages or shows stale words.
     - High
     - Both halves of every crossing reset together; core reset carries into
       the lane as a link re-initialization.
     - Bench runs ``reset_core``, ``reset_lane``, ``reset_rmii``.
   * - R8
     - ctrl and core request toggles reset separately, so a write runs twice or
       the bus hangs.
     - High
     - Both ends of each toggle reset by either reset; SLVERR for a cut
       transaction; ready low during either reset.
     - Bench runs ``reset_core`` and ``reset_ctrl``.
   * - R9
     - A gate check that reads only the current entry cannot send a 123.4 us
       frame across three 62.5 us entries; a list edited in place goes stale.
     - Medium
     - Administrative and operational lists with a timed swap, read-ahead per
       class.
     - Bench run ``gates``; unit testbench of u_egress.
   * - R10
     - Two compare arrays at 64 streams exceed both the instance plan and the
       16 scan chains.
     - Medium
     - One compare array shared by cycle parity; STREAM_COUNT chosen from the
       first synthesis. The first synthesis still needed 21 chains, so STREAM_COUNT
       is 32, registers sharing an enable get clock gates, the translators share
       one iterative multiplier, the egress buffers share one block manager and the
       CAM holds the destination address only (the VID is checked in the stream
       table). The result is 16 chains; the instance count stays 2.3 times the
       plan's.
     - Synthesis domain report (runs/first_synthesis.rst); floorplan and scan
       check (chains of at most 600 flops; the longest core chain of closing
       run G holds 600).
   * - R11
     - The northwest two-port macro covers the core clock entry.
     - Medium
     - A 120 um strip along the north edge keeps the corner free; u_occ_core is
       fenced there.
     - ``make check_floorplan``.
   * - C1
     - Two VCs that are granted tokens but send nothing hold two full-packet
       reservations; the space left cannot back a third VC, so a packet waiting
       for VC2 never gets a token.
     - High
     - A standing reserve of one data frame (5 blocks) for every VC and one
       completion reserve (19 blocks) lent to one started packet at a time.
     - ``make model`` egress_alloc (three VCs where two full reservations fit);
       bench run ``credit``.
   * - C2
     - One pending mark per stream: B's frame 11 passes, A's frame 10 replaces
       the mark, 11 is never committed and A's copy of 11 is delivered again.
     - High
     - One pending mark per port, in registers, both compared at every decision.
     - ``make model`` elimination_mutations (mutation 4 fails); bench run ``frer``
       (frame 10 lost on B, A behind B).
   * - C3
     - A reset of the lane or core alone leaves the far end's sequence numbers
       and credit out of step, so the link never recovers or the buffers
       overflow.
     - High
     - Link re-initialization after either reset clears sequence numbers, retry
       buffers and credit at both ends (section 2.4 of the specification).
     - ``make model`` lane_retry; bench runs ``reset_lane`` and ``reset_core``.
   * - C4
     - Two maximum-size frames for one VC from ports A and B need seven pages, and
       the six-page limit drops one although the lane has credit.
     - High
     - The six-page limit applies only to a VC without credit.
     - Unit testbench of u_lane_txq (six-page limit without credit); bench run
       ``credit``.
   * - C5
     - A frame starts just before a list change that closes its class and runs
       into the closed gate.
     - Medium
     - While a change is pending, each class's remaining-open time is limited to
       the time left before the change. The read-ahead does not continue into the
       new list, so such a frame waits for the new list's window even where that
       list would keep the class open.
     - Bench run ``gates``; unit testbench of u_egress (frame queued 25 us before a
       change).
   * - C6
     - Sixteen short packets in one data frame grow to 1,024 stored bytes against
       a 704-byte reservation, and writing them takes longer than the lane brings
       them.
     - High
     - The egress buffers store only the timestamp and payload; the framer inserts
       header, padding and FCS on the way out. A data frame carries one packet, so
       one token brings at most 5 blocks.
     - Bench run ``credit`` (short packets into full egress buffers).
   * - M1
     - Lane model: a side resets, comes up, sends a token and resets again; the
       far end goes up on acknowledges from the earlier epoch and delivers the
       old token.
     - High
     - Hold-off of 512 cycles after every reset or link loss, in which received
       words are ignored.
     - ``make model`` lane_retry (fails with the hold-off removed); bench run
       ``lane_errors`` (far-end link reset in mid-traffic).
   * - M2
     - Lane model: a side goes up on an IDLE that the far end sent before it
       restarted, and accepts a frame of an abandoned epoch.
     - High
     - Ready state: up only on words that are not INIT words; any INIT word when
       up is a link loss.
     - ``make model`` lane_retry; bench runs ``reset_lane`` and ``reset_core``.
   * - M3
     - Lane model: every acknowledge of the side that reached ready is lost, and
       the far end waits in the acknowledge state forever.
     - Medium
     - Initialization time-out of 2,048 cycles in the acknowledge and ready
       states.
     - ``make model`` lane_retry.
   * - M4
     - Allocator model: a rewind that keeps its blocks lets an unchecked frame
       take blocks that no token backs, and a later frame overflows the buffer.
     - High
     - A rewind frees the blocks written after the VC's last commit.
     - ``make model`` egress_alloc; unit testbench of u_egress (rewind across a
       block boundary).
   * - M5
     - Allocator model: the owner of the completion reserve holds three tokens,
       its packet ends early, and tokens strand on a far end with no data.
     - High
     - The owner holds at most two tokens and every other VC one; the completion
       reserve rotates among started packets.
     - ``make model`` egress_alloc_quiet.
   * - M6
     - Elimination model: without the write-back bypass, port A's FCS result and
       port B's tag for the same frame in one slot give a decision that differs
       from a sequential reference.
     - High
     - The compute stage takes the write-back register when the handles match.
     - ``make model`` elimination_mutations (mutation 1); unit testbench of u_frer
       (both bypass alignments).
   * - M7
     - Elimination model: a table write between a read and its write-back
       restores the old counters.
     - Medium
     - AXI table access only in a cycle with no tag or FCS work in flight.
     - ``make model`` elimination_mutations (mutation 2); unit testbench of u_frer
       (table write while a tag is in flight).
   * - M8
     - Elimination model: promote or drop sent before the port's own decision
       reaches the converter before the standby copy exists.
     - Medium
     - Promote and drop wait until the port's decision has left.
     - ``make model`` elimination_mutations (mutation 3).
   * - M9
     - Timing of the first placement: register read data crossed the die through
       every unit's read multiplexer in one cycle (-5.0 ns).
     - Medium
     - Read data are taken one cycle after reg_ready; read offsets hold, proved by
       assertions.
     - Run record placement_c; bench run ``registers`` with assertions.
   * - B1
     - Gate list change with ADMIN_BASE in the past: the change search stopped at
       the last cycle start before the request, so the lists changed at once, out
       of phase with the programmed grid.
     - Medium
     - After the search, one cycle time is added whenever the found time is less
       than 512 ns ahead of the TSN time, in the past included.
     - Bench run ``gates`` (read-back and STATUS 1 us after the request).

2 Weaknesses found later
========================

The findings below were made by the models, the unit testbenches or by reading the
RTL and the bench after the review. The table gives each with the release that
fixed it or the reason for none, and the items after the table are not fixed.
Every case named in the table is part of the bench (``make bench``), and each
failed on the RTL before its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Gate state after reset. Two copies of the egress gate started from
       different power-up contents diverge ("DIVERGE reg_rdata cycle 44 after
       reset (TSN 1000400 ns): first copy 00000000, second copy ffffffff"), so
       some gate output depends on state that reset does not clear.
     - Low
     - Traced. Under a configuration that follows the interface, the only
       unreset state that reaches a gate output is the list read register
       (list_data). It reaches reg_rdata alone, for one cycle while reg_ready
       is still low, after a list read is selected and before the first list
       change. The register block never takes that value, so no frame leaves
       at another time, is held or is dropped because of it. Release 1.2 resets
       list_data to 0. Unwritten list words change gate timing only when
       ADMIN_LENGTH exceeds the entries written, which the interface forbids
       (section 2.6), and a read of an unwritten entry returns undefined data.
       These stay as they are, because a mask of unwritten words would cost 258
       flops against 32.
     - Unit testbench tests/cases/tb_spey_egress_gate_reset.sv
       (``make gate_reset``), three power-up fills, every output compared in
       every cycle.
   * - W2
     - Read-ahead wrap. Classes 3 and 7 are open for 10 us, 9.6 us and
       518.4 us, then every gate is closed for 60 us. Seen from the first
       entry the sum reaches 8,250 units of 64 ns, which the 13-bit offset
       wraps to 58. Release 1.1 held class 7 for 10.2 us after its window
       opened on both ports, and dropped the fitting 1,000-byte class 3 frame
       as oversize (DROPPED_OVERSIZE rose by 2, expected 1).
     - Medium
     - Fixed in release 1.2. The time to the cycle end that the read-ahead
       keeps is held at 6,144 units at most, which is past the horizon (2,047
       units) from any offset, so the sums with the offset never wrap and the
       fit check is exact for every interval that an entry can hold. The wrapped
       sum was always smaller than the true one, so releases 1.0 and 1.1 give
       false holds and false drops, never overruns.
     - Bench run ``gates``, case gate_wrap.
   * - W3
     - Change search. A 28 us class 6 frame waits behind a closed entry, and
       CONFIG_CHANGE is written so that the 33-cycle search runs across the
       gate's opening, with the change 10 us after it. Release 1.1 started the
       frame at TSN 3958171 ns, before the change at 3968000 that it overruns,
       and the frame lay on the wire over a closed gate.
     - Medium
     - Fixed in release 1.2. While the search runs, the change limit reads 0,
       so no frame fits, as at a pending change (C5). Before, the limit read the
       horizon and the fit check did not apply it.
     - Bench run ``gates``, case gate_search.
   * - W4
     - Change search with a base time more than 2^32 administrative cycles in
       the past. The search adds at most 2^32 cycle times, so the change time
       stays in the past and the change takes effect at once, out of phase
       with the grid.
     - Medium
     - Fixed in release 2.0 (D11 in section 3).
     - Bench run ``gates``, case far_past_base.
   * - W5
     - Counter write answers. A write to a read-only word was answered with
       OKAY in the lane, egress and lane-bound queue windows and with SLVERR in
       the others (every read-only word of release 1.1 written with its value
       inverted in the registers run).
     - Low
     - Fixed in release 1.2. Every window answers SLVERR, and the word keeps
       its value as before (interface, section 2).
     - Bench run ``registers``, case ro_write, every read-only word of every
       window.
   * - W6
     - TABLE_CMD was listed as write-only, but a read is answered OKAY with the
       last command and its busy bit.
     - Low
     - Kept, since software polls the busy bit (bit 31) after a command. The
       interface lists TABLE_CMD as RW with its read fields (section 2.5). No
       RTL change.
     - Not reached by the bench, which polls TABLE_STATUS. Read fields from
       the RTL (spey_frer).
   * - W7
     - Gate list read while the list is active. A list read is answered from
       list_data itself, which is not held. The register block takes the data
       one cycle after reg_ready, and a fetch or read-ahead step issued in the
       cycle after the read's select overwrites list_data at the end of the
       reg_ready cycle. A read of an entry while the read-ahead runs can then
       return another entry's word ("READBACK entry 0 got 780000c8 expected
       010000c8").
     - Low
     - Fixed in release 2.0 (D6 in section 3).
     - Bench run ``gates``, case list_read.
   * - W8
     - Read-ahead restart. When a list change lands in the same cycle as the
       restart of the read-ahead, the walk restarts with the old list's cursor
       and may read one entry beyond the new list's length.
     - Low
     - Open. The result of that read is thrown away.
     - A scratch run of 80 changes aligned with the restart, in which no
       output diverged. Not in the bench.
   * - W9
     - RMII TX_FRAMES counts a frame when its 48-cycle gap ends, so an RMII
       reset inside that gap leaves a sent frame uncounted by the MAC, while
       the egress port's TX_FRAMES counts it.
     - Low
     - Fixed in release 2.0 (D12 in section 3).
     - Bench run ``reset_rmii``, case reset_gap.
   * - W10
     - The corners run's slow-line step runs rmii_clk at 25 ns, outside the
       50 MHz of the specification, as its 5 ns underrun step does. The
       specification does not state the MAC's behaviour on such a line.
     - Low
     - Open. The step uses the clock only to reach the MAC's own gap logic
       (run record of the mutation check, section 7.1).
     - Bench run ``corners`` (slow-line step).

The items below are not fixed.

- C5 is handled conservatively: a frame is held at a pending list change even
  where the new list would keep its class open.
- The top-level bench does not probe the recovery window's edge (plus or minus 24);
  the u_frer unit testbench does.
- The lane hold-off assumes a lane round trip under 250 words.
- Register reads of live values (the time base's high word, the counters, the
  elimination table data) are one-cycle paths from the unit across the die into
  u_regs.answer_rdata. The read data are not registered in the units, because 32
  flops in each of nine units exceed the core scan domain's spare flops.
- The registered unit select and the two-cycle request paths change the register
  access timing after this review, and have not been reviewed in the same way.

3 Defects repaired in release 2.0
=================================

The defects below were seen in simulation of release 1.2 through the block's
ports, except D10, which was found by reading the RTL. Each is repaired at its
cause in release 2.0, and each case named in the table fails on release 1.2's
RTL and passes on release 2.0's.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A frame whose crs_dv toggles over its last 1 to 4 bytes (RMII
       Specification (rev. 1.2), CRS_DV) was ended at the first dibit with
       crs_dv low, counted in RX_BAD and never sent on the lane.
     - High
     - The receiver ends a frame only where crs_dv is low on both dibits of a
       nibble, and checks the FCS at the first of them.
     - Bench run ``corners``, case crs_dv_toggle_at_end, both ports.
   * - D2
     - A lane packet without payload left one port as a 23-byte frame with a
       bad FCS, because the framer stepped its header state only while an
       entry was offered.
     - High
     - The header state steps once the descriptor has been taken.
     - Bench run ``corners``, case empty_payload_packets (16 packets, one at a
       time and queued).
   * - D3
     - A class 2 frame that fits its 40 us window but missed the rest of one
       was dropped as oversize at the next cycle start, because the per-class
       credit was overwritten in the same cycle.
     - Medium
     - The credit is the selection's own fit test (gate open and the time until
       it closes covering the frame), taken in every cycle.
     - Bench run ``gates``, case gate_fit_next_window.
   * - D4
     - After a far-end link restart inside a 1,492-byte frame's lane packet,
       the rest of the packet was sent after link up as a packet of its own,
       which the far end took as starting with a header.
     - High
     - At a link loss the lane half of the queue frees the rest of a packet
       that has begun to leave and counts the frame in LOST.
     - Bench run ``lane_errors``, case link_loss_in_packet.
   * - D5
     - The EDF's sequence number was outside the CRC-16, so a frame whose
       number was damaged to that of a lost frame was accepted, one packet
       left both ports twice and another never.
     - High
     - The CRC-16 covers the EDF's code and sequence number, in both
       directions (specification 2.1).
     - Bench run ``lane_errors``, case damaged_sequence_number, and the far-end
       model's CRC in every run.
   * - D6
     - A read of an administrative list entry while a list runs returned the
       operational entry in 13 of 100 reads (W7).
     - Low
     - The list port stays idle in the cycle after a list read, so the read
       register holds until the register block takes it.
     - Bench run ``gates``, case list_read_while_running.
   * - D7
     - A frame of 1,529 to 2,000 bytes became a good lane packet of up to
       1,964 payload bytes, and its sequence number was committed.
     - High
     - The MAC counts the length to 11 bits and cuts a frame at byte 1,529 as
       a frame with a bad FCS.
     - Bench run ``corners``, case oversize_frames (1,529, 1,600 and 2,000
       bytes, then a good frame with the same sequence number).
   * - D8
     - rmii_rst_n near a frame's end lost the packet selected next, without a
       count, in 5 of 32 trials, because the store selected frames for a port
       whose MAC was in reset and the framer flushed them.
     - Medium
     - A port whose MAC is in reset selects no frame, a selected frame that the
       framer has not taken returns to the head of its class, and the framer
       takes no first entry during the reset.
     - Bench run ``reset_rmii``, case reset_before_frame_end (32 trials).
   * - D9
     - A ctrl reset during an egress register write wrote 0 to GATE_CONTROL,
       because the request address and data were cleared by the ctrl reset.
     - High
     - The request fields and toggles of the register crossing are reset by
       the core reset alone.
     - Bench run ``reset_ctrl``, case ctrl_reset_during_write (reset 1 to 6
       core cycles after the AXI accept).
   * - D10
     - Domain-down levels, cleared at once by lane_rst_n, rmii_rst_n or
       core_rst_n, fed the data logic of the converter and of the AXI slave,
       which other resets reset, so one edge could see both values.
     - Medium
     - Each reset synchronizer drives reset pins and one two-flop synchronizer
       whose level the data logic reads. The Ethernet-to-lane tag follows the
       DECIDE state alone. Completed in release 2.1 (D14).
     - ``make reset_levels``, a structural check of the RTL in functional
       mode (807 flops on release 1.2, none on release 2.0), and
       ``make reset_levels_fails``.
   * - D11
     - With the TSN time at 2^45 ns and a base of 0, the change search could
       not catch up 2^32 cycles, so the change took place at once, off the
       grid (W4).
     - Medium
     - The search starts at the highest step that the distance needs and runs
       up to 58 steps, so it catches up 2^58 cycle times. Only a cycle time of
       64 ns or less can leave a base farther back (interface, section 2.6).
     - Bench run ``gates``, case far_past_base (TSN time 2^45 and 2^50 ns).
   * - D12
     - An RMII reset in the interframe gap after a sent frame left it
       uncounted in the MAC's TX_FRAMES (W9).
     - Low
     - The MAC counts a frame when its last dibit has left. Completed in
       release 2.1 (D15).
     - Bench run ``reset_rmii``, case reset_in_gap (4, 20 and 36 cycles into
       the gap).
   * - D13
     - The hold multiplier of the register request paths counted ctrl_clk
       periods, so the 5,336 func endpoints under it had no effective hold
       check.
     - Medium
     - The hold multipliers count capture cycles (``-hold -end 1``).
     - Sign-off slack in func.

Frames wait longer than the IEEE 802.3 interframe gap between frames on
transmit while frames are queued, because the store selects the next frame only
when the transmit time of the last one, with its 1,000 ns allowance, has run out.
``make line_rate`` measures it and fails. It is not repaired in release 2.0, and
the README gives the measured rates.

A weakness was found by reading the RTL and is not repaired. When
CONFIG_CHANGE is written in the core cycle in which a pending change comes due,
the swap takes place a cycle later and clears the pending flag, so the new
request's search result is not applied. No bench run reaches that cycle.

4 Defects repaired in release 2.1
=================================

D10 and D12 of release 2.0 were repaired only in part. Their remaining causes
were found by reading the netlist's register-to-register paths, which zero-delay
simulation cannot show. Each is repaired at its cause in release 2.1, and the
check or case named in the table fails on release 2.0's RTL and passes on
release 2.1's.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D14
     - lane_rst_n and rmii_rst_n cleared the core halves of the lane, lane-bound
       and RMII crossings at once, and their outputs fed core logic that only
       the core reset resets (the converter's units and counters, both framers
       and egress stores, u_frer's marks, the R-TAG counters, u_regs' collect
       and interrupt flags). ctrl_rst_n cleared the AXI slave's ready at once,
       which request_toggle reads. One edge could see both values in different
       flops.
     - Medium
     - A flop on core_clk samples each far down level, and the core halves
       clear from it, so they change only on core_clk edges. It falls no later
       than a Gray pointer that the far reset clears. The AXI slave's handshake
       flops clear from a flop on ctrl_clk that samples the ctrl reset
       (specification, section 7.3).
     - ``make reset_levels``, which now also follows every flop that a reset
       level clears (115 registers beyond the six written exceptions below on
       release 2.0, none on release 2.1), and ``make reset_levels_fails`` with
       a crossing half that local logic reads.
   * - D15
     - rmii_rst_n asserted 0 to 15 ns after tx_en fell at a frame's end left
       the frame out of the MAC's TX_FRAMES, because the reset cleared both
       ends of the count's crossing while the toggle was in it.
     - Low
     - The count crosses on core_rst_n alone.
     - Bench run ``reset_rmii``, case reset_at_frame_end (0 to 25 ns in steps
       of 5 ns).

The AXI slave, which the ctrl reset resets, reads flops of the answer half of
the register crossing that core_rst_n clears at once (answer_ready and the
outstanding flag) and the answer registers that the core loads. These are
cleared at once so that the two ends of the answer toggle clear together and no
false answer reaches the slave. ``make reset_levels`` lists the six registers
as written exceptions with the reason for each (s_axi_bvalid, s_axi_rvalid,
slave_idle, answer_rdata, answer_error and irq). The reasons are argued from the
RTL. No bench run asserts core_rst_n at the edge where one of them loads.

5 Defects repaired in release 2.2
=================================

Two causes of the kind that D14 repaired remained in release 2.1. Both were
found by reading the RTL and the netlist's register-to-register paths, which
zero-delay simulation cannot show. Each is repaired at its cause in release
2.2. ``make reset_levels`` fails on release 2.1's sources on exactly five
flops, the two sent-frame toggles and the three samplers, and passes on
release 2.2's; ``make reset_levels_fails`` runs it on release 2.1's top, RMII
MAC and synchronizer (tests/fixtures/release_2_1) and expects that result.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D16
     - The sent-frame toggle of each MAC (u_tx_done_sync.src_toggle), which
       only the core reset resets, read the transmitter's frame_done decode
       of state and count, which rmii_rst_n cleared at once. With rmii_rst_n
       asserted in the interframe gap just before an rmii_clk edge, and the
       clear of count reaching the decode before that of state, the decode
       could read 1 at the edge and count the frame a second time in
       TX_FRAMES, or leave the toggle metastable.
     - Medium
     - The transmitter and the RMII half of its FIFO clear from
       u_rmii_up_rmii, a one-stage synchronizer on rmii_clk of the
       synchronized rmii_rst_n, so they change only on rmii_clk edges. The
       receivers still clear at once (specification, section 7.3).
     - ``make reset_levels``, which now checks every flop that a reset leaves
       running, on its own clock too, and follows what a flop cleared from a
       sampled level reads; ``make reset_levels_fails`` with a toggle that
       reads far flops cleared at once, directly and through a sequencer
       cleared on an edge; ``make tx_done_reset``, a simulation of the MAC in
       which the transmitter's state clears 0.3 ns after its count, with
       rmii_rst_n 0.1, 0.2 and 5 ns before an rmii_clk edge 5 cycles into the
       gap: TX_FRAMES rises by 1 each time, and ``make tx_done_reset_fails``
       sees release 2.1's MAC count the frame twice at 0.1 and 0.2 ns.
   * - D17
     - The three flops that sampled the far reset levels on core_clk
       (lane_up_core, rmii_up_core) and the ctrl reset on ctrl_clk
       (ctrl_up_ctrl) were written in the top level outside the
       synchronizer wrapper, though each resolves an asynchronous assertion,
       so the constraints, the flow and the crossing checks did not know them
       as synchronizers.
     - Low
     - Each is a spey_sync instance with one stage (u_lane_up_core,
       u_rmii_up_core, u_ctrl_up_ctrl). One stage keeps the edges of release
       2.1, so the core levels still fall no later than a Gray pointer that
       the far reset clears, and the AXI slave's figures stand (specification,
       sections 7.1 and 7.3).
     - ``make reset_levels``, which fails a flop outside spey_sync that
       samples a reset level, and ``make reset_levels_fails`` with such a
       sampler.

With the wider check, request_toggle of the register crossing, which the core
reset alone resets, reads the ready that slave_idle makes; slave_idle clears on
the ctrl_clk edge that samples the ctrl reset and at the edge before can read
the valid flops that the ctrl reset clears at once. ``make reset_levels`` lists
it as a seventh written exception, with the reason argued from the RTL: each of
those flops falls once and only one is set at a time, so slave_idle takes a
value it would have with the reset on either side of the edge, and the AXI
master holds its valid signals low in reset. No bench run asserts ctrl_rst_n at
that edge.

Interface 3.6 gave the first access after a ctrl reset as accepted from the
fourth ctrl_clk edge. With the slave's handshake flops released one ctrl_clk
edge after the synchronized ctrl reset, the ready outputs rise at the fifth
edge after a ctrl reset and at the fourth after a core reset. Interface 3.6 and
specification 7.3 now give those figures; the design did not change.

6 Layout and test gaps closed in release 2.3
============================================

Two faults passed every test in CI: antenna ratios over the limit at SRAM
inputs, which neither the flow's check_antennas nor the kit's antenna deck
counts as they arise in processing, and a one-line fault in the lane
transmitter's credit count, which no bench run reached. The diodes that
repair the first left some macro pins bare and took the placed area over the
floorplan's range. The RTL did not change. The table gives each case, the
change and the check that now fails on it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D18
     - An SRAM input gate (u_lane_txq.u_buffer.u_macro, A_ADDR[6] to [8])
       whose net is joined to its driver only on a metal above Metal3 has a
       cumulative ratio of 221 to 246 on Metal3 against the technology LEF's
       200, counting the SRAM's own wire (up to 41% of the limit).
       check_antennas does not see the metal and gates inside a macro, and
       the kit's deck counts a driver on the net whatever layer joins it.
     - Medium
     - A diode within 40 um of every macro input and every gate that a
       macro output drives (flow stage 6_diodes, specification section 8), so
       that each is joined on the lowest layers whatever route the net takes.
     - ``make antenna_strict`` on the final GDS in ``make signoff``, and
       ``make antenna_strict_fails`` (CI): four gates on long Metal2 wires, of
       which it must fail the bare one and the one whose diode only Metal3
       joins, which the kit's deck passes.
   * - D19
     - Macro pins without a diode on the final database: the ten macro clock
       pins, which 6_diodes leaves out because the clock stages move the
       loads of clock nets, and pins and gates that a repair's buffer, put on
       a macro's net after 6_diodes, parts from their diode. Release 2.3's
       first layout had 168 (10 clock pins, 82 macro inputs, 76 gates).
     - Medium
     - The last flow stage (8_area, after the clock stages and every repair)
       gives each such pin or gate a diode within 40 um and fixes it there:
       its own diode back from the buffer's driver side where that lies
       near enough, or else a new one. A net that its diodes take over the
       fanout limit of 8 is split by a second driver.
     - ``make check_floorplan_final`` (item macro_pin_diodes) in ``make
       signoff``, which fails on release 2.3's first layout; ``make
       check_floorplan_fails`` (CI): a bare clock pin, a pin whose diode lies
       190 um away and a bare gate on a macro output must be named, and the
       pin with a diode beside it must not.
   * - D20
     - The macro diodes (2,408, 13,107 um2) took the placed area of release
       2.3's first layout to 62.3% of the core, over the floorplan's 50 to
       62%. Each macro input tied to a constant kept a tie of its own, since
       the global-route stage shares only ties with one load and the diode
       is a second.
     - Low
     - The 8_area stage lets ties of macro inputs share one within 40 um, up
       to 8 loads with the diodes counted, and takes signal buffers of four
       or more drives one size down where the setup slack over every mode is
       at least 1.0 ns, to 61.9% placed.
     - ``make check_floorplan_final`` (item utilization) in ``make
       signoff``.
   * - T1
     - A lane transmitter that takes a page on a VC without spending its
       credit, when any event is valid in that cycle or the idle event
       fields name an FCT for that VC (event_valid ``|`` for ``&`` in the
       decrement of spey_lane_tx), sends more than the far end granted.
       The bench's credit check ran at each frame's end and no run stalled
       on credit while events came.
     - Medium
     - None to the RTL. The bench's far end checks the credit of each new
       data frame at its SDF, and the credit run ends with 48 pages on VC3
       released one token at a time, ACKs delayed by 20 to 60 ns and the far
       end's clock 0.5% slow.
     - Bench run ``credit``; ``make bench_credit_fails`` (CI) runs it on a
       copy of the RTL with the fault and expects the far end's report of a
       data frame started without credit.

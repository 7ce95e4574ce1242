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

2 Weaknesses left open
======================

The items below were found by the models, the unit testbenches or by reading the
RTL, and are not fixed.

- C5 is handled conservatively: a frame is held at a pending list change even
  where the new list would keep its class open.
- While the 33-cycle change-time search runs, the fit check does not yet apply the
  change limit.
- The read-ahead offset is a 13-bit sum that wraps when the remaining time of an
  entry is about 393 us or more and the offset is not zero, which can give a false
  window fit or a false oversize drop.
- Two copies of the gate logic started from different random register contents
  diverge, so some gate output depends on state that reset does not clear (the
  list read register or unwritten list words); not yet traced.
- While a change search runs, a base time far in the past (beyond 2^32 cycles of
  the administrative cycle) is not caught up and the change takes effect at once.
- The top-level bench does not probe the recovery window's edge (plus or minus 24);
  the u_frer unit testbench does.
- The lane hold-off assumes a lane round trip under 250 words.
- Register reads of live values (the time base's high word, the counters, the
  elimination table data) are one-cycle paths from the unit across the die into
  u_regs.answer_rdata. The read data are not registered in the units, because 32
  flops in each of nine units exceed the core scan domain's spare flops.
- The registered unit select and the two-cycle request paths change the register
  access timing after this review, and have not been reviewed in the same way.

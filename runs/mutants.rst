.. ============================================================================
.. mutants.rst  Mutation check and the tests added for its survivors
.. ============================================================================

==================================
Run record: mutation check
==================================

1 Check
=======

The sign-off command draws 30 mutants over every module, which the bench must
catch 26 of, and 20 in control logic, which it must catch 14 of. A mutant is
caught when a bench run fails or hangs with it applied. The first full sign-off
(runs/signoff_first.rst) caught 22 of 30 and 16 of 20, so the first bar was missed.

The draw follows the text of each expression, so the same mutants came back
in the run of this record. Each test below was first run against a scratch
copy of the RTL outside the repository, with the mutant applied by hand behind
a plusarg, and with the RTL's assertions off, as the sign-off bench runs them.

2 Survivors of the first run
============================

The table lists the eight survivors of the 30 drawn over every module, with the
test that now answers each and its result in the sign-off run of section 3. The
scratch copy gave the same result for each.

======  ====================================  ===============================  ==============
Number  Mutant                                Test added (run)                 Sign-off run
======  ====================================  ===============================  ==============
4       u_lane.u_tx.slot_fct_q never reset    none, see section 4              survived
6       u_tsx.u_translator difference_sum,    reference pairs that set every   caught
        bit 52 of t_in xor not ref_in         bit of the difference, and the
        stuck at 1                            ends of the 40-bit range
                                              (timestamps)
7       u_tsx.u_lane_low, carry term of bit   lane time at 1/256 and 1/1024    caught
        15 at the span-8 level inverted       ns a cycle, loads across 2^32,
                                              2^56 and 2^64 (registers)
14      u_egress_space.vc_head never reset    none, see section 4              survived
15      u_rmii_a.u_tx, flush-to-gap state     interframe gap at both PHY       survived
        bit 2 stuck at 1                      models (already in the bench)
16      u_rmii_b register index 3 read as     TX_FRAMES of both MACs against   survived
        the transmit frame count              the PHY models (workload,
                                              timestamps), SLVERR on every
                                              unused offset (registers)
22      u_rmii_b.u_rx.rx_er_pin never reset   receive error held through an    survived
                                              RMII and a core reset
                                              (reset_rmii, reset_core)
23      u_rst_lane_rx output stuck at 1       four lane resets with no         caught
                                              traffic: RX_FRAMES, RX_ERRORS
                                              and L2E_PACKETS unchanged
                                              (reset_lane)
======  ====================================  ===============================  ==============

The scratch copy gave these failures, one line of each run:

.. code-block:: text

   6   BENCH ERROR rmii 0 VC 2: frame differs from packet 20 at byte 26 (76 bytes, expected 76): seen ff expected fe
   7   BENCH ERROR time: LANE_TIME at 1/256 ns a cycle advanced 0 ns from 0000004200000000, expected 26.1 to 30.3
   23  BENCH ERROR RX_FRAMES across a quiet lane reset rose by 2, expected 0 to 0

With mutant 23 the write half of the lane word FIFO keeps its pointer across a
lane reset, so the core reads stale words after the release, and a stale commit
word counts a frame that was never received. The earlier lane reset case had
traffic around the reset, which hid the count. With mutant 7 a step of 1/256
ns never carries out of bit 16, so the lane time stands still. The bench's
earlier time checks used steps that leave the error in the fraction, which no
register shows.

No run was added. Every new check sits in an existing run, and the twelve runs
took 61 s together in the sign-off bench check of commit 463c04e (20 of 20
items passed). On commit 3a5ea64, which only moves the translator's register
writes into one task, the sign-off design, bench and coverage checks passed
again (bench 20 of 20 items, lines 97.18% and branches 95.46% against 97.2%
and 95.3% before), and ``make bench`` passed 12 of 12.

3 Result
========

The table compares the run of the first full sign-off with the run of this
record (``signoff run signoff/spey_gw.toml --only mutants`` on commit 463c04e,
repeated on edb535a with the same verdict for every mutant).

=====================  ==============  ==============  ======
Draw                   First sign-off  This record     Bar
=====================  ==============  ==============  ======
Over every module      22 of 30        25 of 30        26
Control logic          16 of 20        16 of 20        14
=====================  ==============  ==============  ======

The command's own lines:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1865 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   6,all,caught,test=timestamps,"rtl/spey_tsx_translator.sv:70: bit 52 of 'time_in ^ ~reference_in' stuck at 1, ..."
   7,all,caught,test=registers,"rtl/spey_tsx_adder.sv:43: 'previous_propagate[i] & previous_generate[i-SPAN]' inverted, ..."
   23,all,caught,test=reset_lane,rtl/spey_reset_sync.sv:26: u_rst_lane_rx.rst_n_out stuck at 1

The bar over every module is still missed by one. The control draw kept its
four survivors (94, 102, 109 and 110) and one equivalent, and passes. The runs
took 31 and 22 minutes on three cores.

4 Survivors left
================

The five survivors below change nothing that the specification lets a test see
at the ports. They stay listed in signoff/pending.

- Mutant 4 (slot_fct_q) and mutant 14 (vc_head) lose their reset, but each
  is written together with state that is reset (the retry window of the lane
  transmitter, the block position of the VC), and every read is qualified by
  that state. A replay starts only with unacknowledged frames, whose slots were
  written since the reset, and a chain is released only with a non-zero block
  position.
- Mutant 22 (rx_er_pin) loses its reset, but the flop is loaded at every rmii_clk
  edge and read only in the receiver's data state, which comes no earlier than the
  third edge after the reset ends. The new reset_rmii case, with rx_er high
  through the reset, passes with the mutant applied.
- Mutant 15 changes only the transition out of the flush state, which the
  transmitter enters on an underrun of its byte FIFO. The framer supplies a byte
  at least every 8 core cycles against 9.6 core cycles a byte on the line, so an
  underrun cannot occur at 120 MHz. The coverage check lists the flush branches
  as unreached by every run. This rests on the rate argument in the RTL and was
  not proven.
- Mutant 16 changes the read data that come with SLVERR from RMII B's unused
  offset 0x00C. The interface leaves the data of an SLVERR answer undefined, and
  the lane window returns a register's value there, so a test of it would test
  the RTL and not the specification. Register RMII B TX_FRAMES itself was
  already read in the registers run, and is now also compared with the frames
  that the PHY model saw. If the interface defined SLVERR read data as 0, the
  lane window would need an RTL change and the registers run would catch this
  mutant.

5 Not checked
=============

The translator's extremes are driven only lane to TSN, because the bench
estimates the TSN time of every SFD and does not load TSN time in a run with
Ethernet traffic. The difference logic is shared by both directions. Mutants
4, 14, 15, 16 and 22 were run in the scratch copy only in two runs each
(4: reset_lane and lane_errors, 14: reset_core and reset_lane, 15: reset_rmii
and workload, 16: registers and workload, 22: reset_rmii and reset_core); the
sign-off run tried all twelve. The interframe gap check of the PHY models was already in
the bench and was not changed; it is suspended only while a reset may cut a
frame.

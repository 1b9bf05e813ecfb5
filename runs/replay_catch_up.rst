Replay catch-up, sync start and the index after a lane reset
============================================================

Three faults of the RTL of release 1.1, each with a bench case that fails on the sources of
c8219cf (release 1.1's function in the sources) and passes on 897e90d and later. The figures
below come from the chip bench (TAPS 3) and from the replay model driven by the arbiter unit
bench's scenarios (tests/unit/arb/cases.py), run on this machine on 2026-12-23.

Replay speed of four staggered replays
--------------------------------------

The staggered arrangement (four packets in bins 3, 22, 41 and 12, sync words 80 ADC samples
apart) and seven random ones within 300 samples, now the second part of the workload run:

================================ ================ =================================================
sources                          lowest slot      notes
================================ ================ =================================================
c8219cf                          1.52             five of eight arrangements below 2.0 (1.730,
                                                  1.778, 1.524, 1.829, 1.730)
897e90d                          2.00             arrangement 0 at 2.909, the lowest 2.000
                                                  (arrangements 5 and 6); the workload rounds 2.05
================================ ================ =================================================

Cause. A second record could go only when 64 samples were both earned (31 frames after the first
at 2.0625 a frame) and written (25 to 32 frames after it at a first lag of about 100), a window
narrower than one record time (7.8 frames). A first record of a later replay, which the framer
served first as the oldest sample, then held the port, and the replay caught up with that second
record, so the wait was the whole measured interval: 64 samples in 37 frames.

The model was run with each candidate rule on the issue's arrangement and on random ones (four
bins, sync words within 300 samples, detection ages of 97 to 101 frames):

=============================================== ============ ==========================================
rule                                            issue case   random arrangements, lowest
=============================================== ============ ==========================================
release 1.1 (credit 64, oldest sample first)    1.73         1.64 (12 arrangements)
credit 80, 97 or 112 at the grant               1.94         1.73 (12); the second record still needs
                                                             64 samples written
running slots before first records              1.94         1.83 (12)
catch-up record (credit 128, a shorter record   4.0          2.0 with equal ages; 1.68 with ages 97,
while catching up), oldest sample first                      100, 98 and 97 three frames apart, where
                                                             the second records of two lanes swap order
catch-up record, highest credit first           4.0          at least 2.0 in 400 arrangements within 40
                                                             to 600 samples, with and without frame
                                                             jitter, and in 40 with ADC clocks 2.9% fast
=============================================== ============ ==========================================

The last rule went into 8181b07. The review of the changed rules then found a fifth packet that
broke it (Euporie-CRX Design Review, row R21): four replays ran, slot 0's replay ended with a
record in real time while the fifth packet waited, and that record (credit at the cap) and the
fifth packet's first record both went ahead of slot 1's second record, whose speed fell to 1.21
(120 of 448 timings of the arrangement below 2.0; two of 300 random runs of six to ten packets
at 1.83). From 897e90d a replay that has caught up shows the framer a credit of 64:

=============================================== ==================================================
rule                                            results in the replay model
=============================================== ==================================================
catch-up record, highest credit first, a        the 448 timings at 2.67 or more, the 300 runs of
replay that has caught up shown at credit 64    six to ten packets at 2.0 or more, 180 random
                                                arrangements of four and 40 with ADC clocks 2.9%
                                                fast at 2.0 or more, no record aborted
=============================================== ==================================================

This is the mend (Euporie-CRX Specification, sections Replay slots, Framer and Records).
A replay sends its backlog in its first two records; the highest credit goes first, so first
records keep their place and replays that catch up together take turns in the order of their
previous records. The arbiter unit bench compares the RTL with the model in its 27 cases, among
them four_staggered, four_staggered_5 and four_staggered_3, which need 2.0 or more.

Sync start inside the first sync symbol
---------------------------------------

The sync_start part of the channelizer run plays one packet a lane 32 times, a sample apart
against the frame grid, and wants every first replayed frame at most 4 samples after the sync
word's first sample and at most 40 before it. On c8219cf 52 of 96 replays started late, from 7
samples before to 19 after. With the start three frames earlier all 96 start in time, from 31 to
5 samples before the sync word. The detection vectors of the unit bench were written again by
model/gen_det_cases.py.

Live index after a lane reset
-----------------------------

The reset_live part of the resets run resets each lane as its write index reads 39, and the
resets run checks every lane reset. On c8219cf the aborted records carried 39 (and 70, 110 and 22
in the resets run); with the index cleared they carry 0. The first form of the mend cleared the
index in the first cycle of the reset. The bench's live index check then failed in the ring run
with the lane reset written at 51034 to 51052 ns: a record taken in that cycle, before its slot
saw the stop, carried live index 0 with samples of the old time base. The index now clears a
cycle later (71f0080), and no live index error is left at any reset time tried from 51016 to
51070 ns (the run passes from 51031 to 51043 ns, where its late packet is replayed in two trials
and dropped in two, and its reset now stands at 51037 ns).

Bench timings that moved
------------------------

Three runs had timings tuned to the old record pattern (9bd4794): the ring run's lane 1 packet
and lane reset, the resets run's wait for a lane 1 replay and its status read with adc_clk1
stopped, and the short ADC pauses of lane_stops, whose top end (170 ns) can stretch a 44-cycle
frame gap to 77 cycles and stop the lane as specified. Not rerun: the Murphi models, which do not
model record pacing.

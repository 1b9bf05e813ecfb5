Surviving mutants of the sign-off draws
=======================================

The sign-off command draws 30 mutants over all modules and 20 more in control logic, and runs
the chip testbench against each. In the mutant tables of the last whole sign-off runs of both
levels (make signoff on a clean checkout of f01873c, runs/make_signoff_1.rst), crx_core's draw
left 4 survivors of 30 and 5 of 20, and crx_chip's left 3 of 30 and 5 of 20. Each survivor
below is named by its file, line and change, since the numbers move when the netlist changes.

Two new testbench runs
----------------------

Core mutant 16 (rtl/crx_rst_mux.sv:8, u_core_rst_sync.u_test_mux.rst1_n stuck at 0) holds the
register file and boundary registers of crx_core in reset while test_mode is 1. No run kept any
register across test_mode, because the idle run resets the chip after it. The run test_mode writes
every register and counter away from its reset value, enables capture, then raises and lowers
test_mode with rst_n high. Because every reset follows rst_n in test_mode, all registers must read
back unchanged and capture must stay active.

Core mutant 24 (rtl/crx_detect.sv:220, bit 2 of the constant inverted in ``s2_bin == 5'(b)``) acts
in pipe 1 on b = 18, which is lane 2, k = 2 (global bin 42). The lag valid flags of that bin then
move with beat 6 of the frame instead of beat 2. After a clear that ends between those two beats,
the bin gets its first decision one frame early, from a sample taken while the clear was still
pending, and its histories in one phase reach SYNC_LENGTH one symbol early. A single lane reset
never shows this, because its clear (at most 121 cycles) ends well before the lane's window has
refilled. Lanes are cleared lowest first, though, and a pass of a lane whose reset is still held
is repeated, so lane 2's clear waits for as long as lane 0 is held in reset. The run lane_clear
holds lanes 0 and 1, resets lane 2, releases lanes 0 and 1 once lane 2 runs again, and stops all
lanes about 35 frames later. All lanes are silent, and the pattern is all ones with a length and
threshold of 8, so every bin raises an edge detection once its histories hold 8 decisions. The
two pipes take the same beats and clear the same words in the same free cycles, so each detection
of pipe 0 has a twin in pipe 1, and the sum of DETECT, MERGE, DROP_FULL and DROP_OLD must grow
by an even number in every trial. The start of each of the 34 trials moves by 9.7 ns, so that
the clear ends at different beats of a lane 2 frame. On the mutant 10 of the 34 trials end it
between beats 2 and 6.

Both mutants were applied by hand to a copy of the RTL of 95f3db5 outside the repository and the
two runs built on it and on the unchanged copy (Verilator, as tests/run_bench.sh builds it).

.. list-table:: The new runs, by hand-applied mutant
   :header-rows: 1
   :widths: 22 26 26 26

   * - RTL
     - test_mode
     - lane_clear
     - idle
   * - unchanged
     - pass
     - pass (3350 detections, no odd trial)
     - pass
   * - core mutant 16
     - fail, 15 errors (CONTROL 0x0000, pattern 0xBED6 after test_mode)
     - pass
     - pass
   * - core mutant 24
     - not run
     - fail, 10 of 34 trials odd (3360 detections)
     - not run

The two runs take 0.2 s and 2.3 s of the bench's time.

Mutants that no input can show
------------------------------

Core mutant 3 (rtl/crx_fft16.sv:375) inverts chan_k[2] on the hold path of ``if (last_valid)``, so
chan_k[2] toggles in every cycle without a beat. chan_k is not an output of crx_core. It is read
by the two detection pipes and the rings only, and every read is qualified by a valid bit that
comes from chan_valid in the same pipeline step. In the pipes s1_k enters the lag valid read
(used only with s1_valid), the state macro read (enabled by s1_valid), the lag writes (s2_valid)
and the state writes (s3_valid through sample_write), while the kill and clear logic use the lane
bits alone and det_bin loads only with a detection. In the ring beat_k[2] goes into the write
address and write_last, and the macro takes the write address and frame_written counts a frame
only when write_valid is 1. A cycle with chan_valid = 1 always follows a cycle with last_valid =
1, in which chan_k was loaded from last_k as in the design. No input sequence can therefore change
an output.

Core mutant 18 (rtl/crx_playback.sv:268) leaves drain_idle without its reset. The flop loads the
same function as in the design in every cycle in which the playback clock runs, and crx_capture_ctl
reads it in the drain state only. The drain state is entered from the run state, when a write of
CONTROL[0] = 0 arrives. The run state begins with the write that enabled capture and lasts until
the next write frame, which takes at least 25 spi_clk periods at 10 MHz (about 340 core_clk
cycles). The datapath reset is released two cycles into the run state, and the playback clock
runs from the second cycle of the start state on, so drain_idle has been reloaded from its inputs
hundreds of cycles before the drain state can read it. A core reset and rst_n move the state
machine to off, where drain_idle is not read. In test_mode the datapath reset follows rst_n alone,
which only removes resets from this path. No input sequence can therefore change an output.

Chip control mutant 94 (rtl/crx_spi.sv:167 in the draws of c7daedf; line 146 before the SPI fix) inverts request_new as the condition that loads
reg_wdata, so the word is loaded in every cycle without a request and kept in the request cycle.
reg_wdata is used only in the cycle after a request, and hold_wdata, which it loads, changes only
at the spi_clk edge that flips the request toggle. The toggle needs two core_clk edges to cross and
one more for the edge detector, so hold_wdata has been stable for at least two cycles before the
request cycle, and the value loaded one cycle early equals the design's. The next change of
hold_wdata comes at least 8 spi_clk edges later. This holds because the holding register is stable
across the crossing, which the proof cannot assume, so the proof stays undecided.

No proof settles any of the three. Each was tried after release 1.0 on its own module, with the
drawn change applied to a copy of the module: the equivalence tool did not accept the module's
SystemVerilog as the jobs were written (the package and, after conversion to plain Verilog, a
register that it reported as never read), and a bounded check of six cycles in Yosys either
stopped on a memory cell (mutant 18) or passed where the module's own output chan_k must differ
(mutant 3), so it was not taken as a result. Each mutant changes an output of its own module, so
a proof needs the enclosing level or stated input assumptions, and none was run. The three
arguments above stand as arguments.

Mutants that a case could show
------------------------------

The following change outputs for some input sequence. No case had been written for them when
the sign-off below was run; the section on the run lane_stops names the cases that now catch
five of them in the draws, and the table gives each verdict.

* Chip mutant 0 (rtl/crx_arbiter.sv:350, the age limit of 118 frames stuck at 1 in the candidate
  logic) lets the arbiter grant a waiting entry older than the limit. Such an entry is freed one
  per cycle, so the mutant shows only when several waiting entries of one lane pass the limit in
  one frame and a slot finishes in the few cycles before the last of them is freed.
* Chip mutant 4 (rtl/crx_pkg.sv:55, bit 4 of ``16 * lane + 16`` inverted) moves the Nyquist alias of
  the head bin when its k is 0. A detection in bin 0 then opens an entry whose cover lacks bins 15,
  16 and 17, so a packet at 16 MHz whose first detection lies in bin 0 would be replayed twice.
  In the merge and alias cases another bin of the packet opens the entry first.
* Chip mutant 6 (rtl/crx_rst_sync.sv:16, the first flop of lane 2's ADC reset synchronizer stuck
  at 1) lets lane 2 leave a lane reset one adc_clk2 edge early, so the lane starts one sample
  earlier. The testbench aligns each lane against the model in all 16 phases and accepts that.
  Lanes 1 and 2 with one ADC clock and one data stream, reset together, would replay different
  samples.
* Chip control mutant 91 (rtl/crx_lane_rx.sv:66, capture_sync stuck at 1 in
  ``primed & capture_sync`` of lane 2) leaves captured_valid set when capture stops, so the first
  gated edge after capture restarts writes a stale sample and lane 2 shifts by one sample. The same
  pair of lanes after capture off and on would show it.
* Core control mutant 103 and chip control mutant 92 (rtl/crx_replay.sv:150, ``!finish`` stuck at
  0) keep an abort from staying pending. A lane stop shorter than the record that the framer is
  issuing, such as an ADC clock paused for just over two frame periods, would end without the
  aborted record.
* Core control mutant 105 (rtl/crx_replay.sv:89, take_q stuck at 0 in ``!take_q``) drops the skip
  of the read guard in the cycle after a record is taken. It aborts a replay whose record is taken
  as its next sample turns 127 frames old, which needs a replay held at the ring's limit by a busy
  port.
* Core control mutant 107 (rtl/crx_fft16.sv:404, bit 2 inverted in lane 0's lane_alive countdown)
  makes the count from 68 reach 0 after 60 cycles. Lane 0 is then stopped when no frame arrives
  for 61 to 68 cycles, which a pause of lane 0's ADC clock near one frame period would give, but
  the slot schedule moves each frame by up to 11 cycles, so the pause has to be swept.
* Core control mutant 98 (rtl/crx_framer.sv:232, out_valid never reset) is cleared by the first
  move of the start state, in which the playback clock runs while the datapath is held in reset.
  Only in test_mode, where the datapath reset follows rst_n, can a start value of 1 survive to a
  capture, and it then stalls the framer.
* Chip control mutant 99 (rtl/crx_detect.sv:168, u_detect1.lag2_valid[9] stuck at 1 in the read of
  old_valid) lets lane 1's bin 25 decide from its first two samples after a reset or clear. That
  adds one decision in each of two phases, so lane_clear sees two extra detections, an even
  number. A trial stopped between the two would show it.
* Chip control mutant 98 (rtl/crx_arbiter.sv:195, bit 0 of entry 6's lane stuck at 0 in the
  stopped test) checks lane 0 instead of lane 1 for entry 6. Seven open entries with the seventh
  in lane 1 and a reset of lane 1 would show it.

Table
-----

.. list-table:: Survivors and verdicts
   :header-rows: 1
   :widths: 10 9 8 22 31 20

   * - level
     - draw
     - number
     - module:line
     - change
     - verdict
   * - crx_core
     - all
     - 3
     - crx_fft16.sv:375
     - chan_k[2] inverted on the hold path of if (last_valid)
     - argued
   * - crx_core
     - all
     - 16
     - crx_rst_mux.sv:8
     - u_core_rst_sync.u_test_mux.rst1_n stuck at 0
     - caught by test_mode
   * - crx_core
     - all
     - 18
     - crx_playback.sv:268
     - drain_idle never reset
     - argued
   * - crx_core
     - all
     - 24
     - crx_detect.sv:220
     - bit 2 of the constant inverted in s2_bin == 5'(b), u_detect1, b = 18
     - caught by lane_clear
   * - crx_core
     - control
     - 91
     - crx_detect.sv:365
     - bit 3 of u_detect1.clear_word stuck at 1 after if (pass_done)
     - caught by lane_clear
   * - crx_core
     - control
     - 98
     - crx_framer.sv:232
     - out_valid never reset
     - caught by test_mode (mut13)
   * - crx_core
     - control
     - 103
     - crx_replay.sv:150
     - !finish stuck at 0 in abort_pending of u_replay3
     - caught by lane_stops (adc_pause), also in the draw
   * - crx_core
     - control
     - 105
     - crx_replay.sv:89
     - take_q stuck at 0 in !take_q of u_replay0
     - caught by ring (ring_limits, mut13)
   * - crx_core
     - control
     - 107
     - crx_fft16.sv:404
     - alive_count[2] inverted on the hold at zero of lane 0's count
     - caught by lane_stops (stop_lengths, mut13)
   * - crx_chip
     - all
     - 0
     - crx_arbiter.sv:350
     - entry_age_next <= WAIT_AGE_LIMIT stuck at 1 in candidate
     - caught by ring (ring_limits, mut13)
   * - crx_chip
     - all
     - 4
     - crx_pkg.sv:55
     - bit 4 of 16 * lane + 16 inverted in head_neighbours_q
     - open: the case nyquist does not reach it (mut13)
   * - crx_chip
     - all
     - 6
     - crx_rst_sync.sv:16
     - u_clk_rst.g_lane[2].u_adc_rst_sync.meta stuck at 1
     - caught by lane_stops (twin_lanes), also in the draw
   * - crx_chip
     - control
     - 91
     - crx_lane_rx.sv:66
     - u_lane2.capture_sync stuck at 1 in primed & capture_sync
     - caught by lane_stops (twin_lanes), also in the draw
   * - crx_chip
     - control
     - 92
     - crx_replay.sv:150
     - !finish held at 1 in abort_pending of u_replay0
     - argued (Cases for the survivors of release 1.0)
   * - crx_chip
     - control
     - 94
     - crx_spi.sv:167
     - request_new inverted as the load condition of reg_wdata
     - argued
   * - crx_chip
     - control
     - 98
     - crx_arbiter.sv:195
     - entry_lane[12] stuck at 0 in lane_stopped[entry_lane[i]]
     - caught by lane_stops (entries), also in the draw
   * - crx_chip
     - control
     - 99
     - crx_detect.sv:168
     - u_detect1.lag2_valid[9] stuck at 1 in old_valid
     - caught by lane_stops (entries), also in the draw

Sign-off after the new runs
---------------------------

Both levels were then run from a copy of 5a31c93 taken with git archive, one after the other,
with ``signoff run signoff/crx_core.toml --only lock,design,bench,coverage,mutants -j 4 --out
build/mut_final_core`` and the same for crx_chip (--out build/mut_final_chip). The draws are those
of the earlier runs, with the same numbers. Lock, design, bench and coverage pass on both levels.

.. code-block:: text

   crx_core  PASS  mutants      2 of 2 items passed, 793 s
             survivor 3 (all), 18 (all), 98, 103, 105, 107 (control)
   crx_chip  PASS  mutants      2 of 2 items passed, 832 s
             survivor 0, 4, 6 (all), 91, 92, 94, 98, 99 (control)

.. list-table:: Mutants caught, before and after
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - level
     - all, make_signoff_1
     - all, now
     - control, make_signoff_1
     - control, now
   * - crx_core
     - 26 of 30
     - 28 of 30
     - 15 of 20
     - 16 of 20
   * - crx_chip
     - 27 of 30
     - 27 of 30
     - 15 of 20
     - 15 of 20

Core control mutant 91 is caught by lane_clear as well, because words left uncleared in pipe 1
keep their decision counts and pipe 1 then detects before pipe 0. At crx_chip the two new runs
catch no mutant that the other runs missed. The survivors open at that run are reachable, and
each needs a case of its own that was not written in this work: a pair of lanes with one ADC clock
and one data stream (chip 6 and 91), a Nyquist packet opened in bin 0 (chip 4), short lane stops
and a sweep of ADC clock pauses (core 103, 107 and chip 92), seven entries with a lane 1 stop
(chip 98), and the timing cases of core 105 and chip 0. Core 98 needs test_mode with a start
state of 1 in the framer, which the functional testbench does not use.

Three more testbench cases: the run lane_stops
----------------------------------------------

After the sign-off above, three cases were added for the reachable survivors. Each was written as
a run of its own against a copy of the RTL with the mutant applied by hand outside the repository,
and built and run on it and on the unchanged RTL (Verilator, as tests/run_bench.sh builds it).
The verdicts below are those hand-applied runs; the draws of the next whole sign-off give their
own numbers.

The sign-off command takes twelve bench runs at most, and fourteen failed its design check. The
three cases are therefore parts of one run, lane_stops: entries first, from time zero, then
adc_pause and twin_lanes, before each of which the ADC clocks are held and released at their
time-zero phases, counted from a falling edge of core_clk, and the bench's lane and slot records
are cleared. On the unchanged RTL every note that each part prints equals that of the part run
alone (tests/run_bench.sh with all fifteen names, which still runs each part alone). The ring
memories keep what the earlier parts wrote, which a run alone does not see.

* twin_lanes (third part): lane 2 takes the samples, bin model and packet of lane 1, and the two ADC clocks
  are started in one step. After the chip reset, after a lane reset of lanes 1 and 2 together and
  after capture off and on, every replayed sample of lane 1 must equal lane 2's at the same bin
  and ring index. It catches chip mutant 6 (rtl/crx_rst_sync.sv:16) in the lane reset round and
  chip control mutant 91 (rtl/crx_lane_rx.sv:66) in the capture off and on round, each of which
  shifts lane 2 by one sample. The part took 0.4 s alone.
* adc_pause (second part): forty pauses of adc_clk0 of 120 to 171 ns, each with a lane 0 replay in flight, must
  leave lane 0 alive with no aborted record and no dropped detection, which catches core control
  mutant 107 as it was applied by hand (rtl/crx_fft16.sv:404; the lane is stopped after 60
  cycles), not as the draw changes it (see The draws after lane_stops). Four pauses of every
  ADC clock of 400 ns, each while slots 0 and 3 replay and a record of 64 samples is being sent,
  stop the lanes for about 20 cycles, and every replay in flight must still end with an aborted
  record, which catches core control mutant 103 and chip control mutant 92
  (rtl/crx_replay.sv:150) as applied by hand to every slot, in slot 3; the draw's 92 is in slot 0
  alone and survives (see The draws after lane_stops). The part took 0.7 s alone.
* entries (first part): lane 1 is stopped 24 times, a fifth of a frame apart, around its first detections after
  a lane reset, and the detection counters must grow by an even number, since bins k and k + 8
  share each beat. It then fills the entry table from lane 1 alone with long replays and checks
  that no detection opens an entry while the table is full. It catches chip control mutant 99
  (rtl/crx_detect.sv:168) and chip control mutant 98 (rtl/crx_arbiter.sv:195); the latter shows
  as lane 0 stopped, not through the seven entries and a lane 1 reset that were planned. The part
  took 1.8 s alone.

Weaknesses of these cases, found while writing them:

* The short pauses of adc_pause are placed against a window that was measured on this design, not
  one that the specification states: lane 0's longest gap between frames reached 66 cycles against
  the limit of 68. A change of the slot schedule that lengthens the gap to, say, 77 cycles within
  the specification would make the part fail on a correct design.
* Chip mutant 4 (rtl/crx_pkg.sv:55) is still not caught. The entries run tried the merge case with
  lane 1 delayed by 0 to 32 samples, and the mutant behaved as the design in each. A packet whose
  first detection lies in bin 0 at 16 MHz needs a generated case of its own, which was not written.

The draws after lane_stops
--------------------------

The sign-off command's own draws were then run with lane_stops in the bench: crx_chip's in the
landing test of c7daedf (``make ci``, signoff-rtl) and both levels' in the release run
(runs/release_1_0.rst). They showed that two of the hand-applied mutants were not the drawn
ones:

* Chip control mutant 92 changes rtl/crx_replay.sv:150 in u_core.u_playback.u_replay0 alone. The
  hand-applied change edited the line, and so changed all four replay slots, and the run caught it
  in slot 3. The sign-off's mutant bench, run with +signoff_mutant=92 and +test=adc_pause or
  +test=lane_stops, passes: each long stop of adc_pause also ends slot 0's replay with an aborted
  record (slot 0 aborted after 128 samples, four times), because none of the stops falls while
  slot 0's framer is issuing a record. A case needs a stop placed in slot 0's record; the same
  change in slot 3 (core control mutant 103) is caught.
* Core control mutant 107 inverts bit 2 of the count on the mux input that holds the count when
  it is already 0 (pin A of the drawn mux, in the path reset by lane_rst[0]), so a stopped lane's
  count goes from 0 to 4 and counts down again, and its lane_alive is 1 in four cycles of five.
  The hand-applied change inverted the bit in the decrement instead, which ends the count after
  60 cycles and which the short pauses catch. The drawn mutant passes adc_pause and lane_stops
  in the sign-off's mutant bench. A case needs an effect of the flickering lane_alive while the
  lane is stopped, which was not worked out.

.. list-table:: Mutants caught in the sign-off draws
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - level
     - all, make_signoff_2
     - all, with lane_stops
     - control, make_signoff_2
     - control, with lane_stops
   * - crx_core
     - 28 of 30
     - 28 of 30 (3, 18 survive)
     - 16 of 20
     - 17 of 20 (98, 105, 107 survive)
   * - crx_chip
     - 27 of 30
     - 28 of 30 (0, 4 survive)
     - 15 of 20
     - 18 of 20 (92, 94 survive)

Cases for the survivors of release 1.0
--------------------------------------

After release 1.0 each of the six reachable survivors of its draws got a case of its own, written
against the drawn change as mutants/mutants.csv gives it. The cases are parts of existing runs,
so the bench keeps its twelve runs. The run mut13 took both levels' draws on e1f9275 with
``signoff run signoff/crx_LEVEL.toml --only bench,mutants,coverage -j 6 --out build/mut13_LEVEL``.
Bench, coverage and mutants passed at both levels, and the draws are those of release 1.0.

.. code-block:: text

   crx_core  PASS  mutants  2 of 2 items passed, 524 s
             survivor 3 (all), 18 (all)
   crx_chip  PASS  mutants  2 of 2 items passed, 562 s
             survivor 4 (all), 92 (control), 94 (control)

The bench was also restructured before these cases: each run now starts from an initial block of
its own. The simulator had inlined all runs into one routine of 180,000 lines of C++, whose
compilation took 40 to 58 minutes of each bench build. A build now takes about 2 minutes, and all
twelve runs printed the same lines as before on the unchanged RTL. The twelve runs took 20 s on
the unchanged RTL in mut13's bench check, against the command's 40 s.

.. list-table:: The six survivors after the new cases (run mut13)
   :header-rows: 1
   :widths: 10 9 8 22 20 31

   * - level
     - draw
     - number
     - module:line
     - case
     - verdict and failing line
   * - crx_core
     - control
     - 98
     - crx_framer.sv:232
     - test_mode, rst_n in mid-record
     - caught: "packet 0 (sync at ADC sample 288) replayed 0 times, expected once"
   * - crx_core
     - control
     - 105
     - crx_replay.sv:89
     - ring, ring_limits
     - caught: "unexpected aborted record for slot 0 bin 22"
   * - crx_core
     - control
     - 107
     - crx_fft16.sv:404
     - lane_stops, stop_lengths
     - caught: "register 0x02 read 0 with adc_clk0 stopped read 0x001d, expected 0x0019 under
       mask 0x001f"
   * - crx_chip
     - all
     - 0
     - crx_arbiter.sv:350
     - ring, ring_limits
     - caught: "24 entries opened, but 23 replays and 2 entries dropped at the age limit"
   * - crx_chip
     - all
     - 4
     - crx_pkg.sv:55
     - merge, nyquist
     - argued to change no output (below); the case checks the alias link of bin 0
   * - crx_chip
     - control
     - 92
     - crx_replay.sv:150
     - lane_stops, stop_lengths
     - argued to change no output (below); the part catches the change applied by hand to slot 0

Each verdict repeats with the command in mutants/runs/NUMBER.log.cmd of that level's folder.

* Core control 98 (test_mode). rst_n is pulsed in test_mode while a record is on the port, so
  that the framer's output register holds a word. In test_mode every reset follows rst_n, and the
  root clock gates close as their enables reset, so only the reset empties that register. Capture
  is then enabled in test_mode, where the start state does not hold the datapath in reset, and
  after test_mode falls the packets of the case alias must be replayed as after any reset. The
  mutant keeps the word valid and the framer stalls, so no packet is replayed. The start value:
  the sign-off command runs the bench with +verilator+rand+reset+1 on a model built with
  --x-initial unique, which starts every variable at all ones whatever the seed, so the mutant's
  out_valid is 1 at time zero in every run. The bench cannot choose that value, and every run
  enables capture in the functional mode first, whose start state clears it. A reset in
  mid-record reaches the same state from the inputs alone, and the mutant fails the part with
  +verilator+rand+reset+0, 1 and 2 alike.
* Core control 105 and chip 0 (ring, part ring_limits, generated case limits). Chip 0 changes the
  candidate logic of entry 0 alone, so entry 0 stays a candidate after its frame takes it past 118
  frames. The drop of too-old entries and the oldest-first grant both take the lowest entry first,
  so entry 0 is dropped in the cycle after that frame, whatever the number of other too-old
  entries, and a slot that frees in that cycle lets the mutant grant and drop entry 0 together.
  Core 105 drops the skip of the read guard in the cycle after a take in slot 0, so slot 0 aborts
  when its record is taken in the cycle of the frame that brings the first sample to 127 frames
  or in the next. The case fills the slots from lanes 0 and 2, lets a lane 1 packet wait for
  slot 0 behind three first records of lane 0, and writes a lane 0 reset by SPI in four trials,
  two cycles before to one cycle after the age limit of a late packet. The checks: REPLAY_COUNT
  plus DROP_OLD_COUNT never exceeds DETECT_COUNT (equal on the design: 24 entries, 21 replayed,
  3 dropped), some first record of slot 0 has a lag of exactly 127 frames, and one trial frees a
  slot in the cycle after the limit.
* Core control 107 (lane_stops, part stop_lengths). A stopped lane 0's count goes from 0 to 4
  and down again, so lane_alive of lane 0 is 1 in four cycles of five. The arbiter still sees the
  lane stopped once in five cycles, which frees its entries and sets the abort of its replays as
  the design does, so only STATUS[2] differs. The long stop of the part stops adc_clk0 for about
  15 us during a replay of lane 0 and reads STATUS five times, each of which must give 0x0019
  under the mask 0x001F. The replay must end with one aborted record, and all lanes must be alive
  3 us after the clock runs again.
* Chip control 92. The drawn change holds ``!finish`` at 1 (finish stuck at 0 at the inverter's
  input), so abort_pending loads abort_now also in the cycle in which the slot's last or aborted
  record is taken. The slot is then idle with abort_pending at 1 until its next grant, which loads
  abort_pending from the lane's state as in the design. While the slot is idle abort_pending
  reaches only the registered outputs aborting and eligible, and eligible is 0 because busy is 0.
  In the grant cycle aborting shows the stale 1 for one cycle, in which eligible is still 0. The
  framer reads a slot's aborting only for an eligible slot, or for the slot that it selected while
  that slot was eligible, so the stale value is never read, and no input sequence can change an
  output. No proof was run. The earlier entry for 92 in this record described the other change
  (a pending abort dropped, as core control 103 does in slot 3), and that change applied by hand
  to slot 0 is caught by adc_pause and by the short stop of stop_lengths: adc_clk0 paused for
  680 ns (92 cycles) as the header of a middle record of slot 0 arrives. The pause is derived from
  the specification's latency from a window's last sample to its frame (26 to 69 cycles) and the
  framer's last read about 220 cycles after the header, so lane 0 stops for at least 15 cycles
  and runs again at least 20 cycles before slot 0 can be taken. It holds at a core_clk of
  7.352 ns only.
* Chip 4 (merge, part nyquist, generated case nyquist). The mutant netlist is read without
  merging equal cells, so the head bin's alias step is built once for each bin that the neighbour
  test compares it with, 96 copies in all, and the draw changes one of them. In mutated.v the
  changed bit enters the mux that is compared against the step of bin 10 and feeds bit 10 of
  head_neighbours_q alone. The alias step of the head bin is 16, 32 or 48 in the design (64 for
  bins 48 to 63, which never occur) and 0, 48, 32 or 80 in the mutant, none of them within one
  step of 10, so bit 10 is the same for every head bin and no input can show the mutant. No proof
  was run. The earlier entry described the whole function changed (a cover of bin 0 without bins
  15, 16 and 17), not the drawn cell. The case nyquist checks that link anyway: a packet at
  16 MHz with lane 0 noisy and lane 1 24 samples later at twice the level, so that bin 0 stops
  detecting before any bin that neighbours it only through the alias starts, must open one entry
  and be replayed once. Bins 0 and 15 make the same decisions for such a packet, so in the merge
  case a lost alias link is joined again by the next frame's bin 0 detection; the generator
  checks in all 16 alignments that no detection of bins 15, 16 or 17 comes before the last bin 0
  detection and rejects the same packet without the lane differences. Applied by hand to every copy
  of the alias step (a copy of the RTL outside the repository), the change fails the part: the
  packet is replayed twice and DETECT_COUNT reads 3.

Weaknesses of these cases:

* ring_limits meets windows of one and two core_clk cycles. The specification fixes the ages and
  the order of events but not the cycle of a frame against the port's word grid or against an SPI
  write, so both placements (the trial's phase against host_clk_out, and LIMITS_RESET_NS) were
  found on this design by simulation with a probe of internal signals outside the repository. A
  change of the slot schedule, the framer or the SPI bridge by a few cycles within the
  specification can move either window out of the trials. The part then fails its own coverage
  checks (a lag of exactly 127 frames, a slot freed in the cycle after the limit) and never fails
  a correct design on its counters or records.
* The short stop of stop_lengths holds at the specification's core_clk period only.
* The long pauses of adc_pause (400 ns) do not stop lane 0 at every phase of the ADC clocks
  against the capture start. In a draft of release 1.1's bench, one more SPI write before
  capture moved the start by 2.65 us, and adc_pause then failed on release 1.0's RTL as well
  ("slot 3 (bin 9) still replays 8 us after ADC clock pause 0"), because lane 0's lane_alive
  never fell in that pause. The bench patch keeps release 1.0's timing in the runs without a mask,
  so the part passes, but the weakness stands.
* The test_mode part enables capture in test_mode, which the specification does not list as a
  use: it names the modes func and shift, and a second enable in test_mode would not pass the
  datapath through reset as section Capture enable and disable requires. The part holds on the
  design because rst_n has just reset the whole datapath.
* The five STATUS reads catch core 107 only if one of them falls on a cycle in which the mutant's
  count is not 0. In mut13 four of five did.

.. list-table:: Mutants caught in the sign-off draws, after the new cases
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - level
     - all, release_1_0
     - all, mut13
     - control, release_1_0
     - control, mut13
   * - crx_core
     - 28 of 30
     - 28 of 30 (3, 18 survive)
     - 17 of 20
     - 20 of 20
   * - crx_chip
     - 28 of 30
     - 29 of 30 (4 survives, argued)
     - 18 of 20
     - 18 of 20 (92, 94 survive)

Chip survivors of release_1_2
-----------------------------

The mutant check of make signoff on a clean checkout of 6c27e79 (runs/release_1_2.rst) left four
survivors in crx_chip's draws: 1 and 5 of the 30 drawn over all modules, 93 and 95 of the 20 in
control logic. The RTL that they change is the same at c4ef10e. All four are changes met before
(chip 0, 4, 92 and 94 of release 1.0), now at other numbers and lines. Each was applied by hand,
in the form that mutated.v gives it, to a copy of the RTL outside the repository, and the bench
was built on it as tests/run_bench.sh builds it. A probe of internal signals in that copy (not in
the repository) gave the cycles quoted below.

* Chip 1 (rtl/crx_arbiter.sv:360, ``entry_age_next[i] <= WAIT_AGE_LIMIT`` stuck at 1 in the
  candidate logic of entry 0) lets entry 0 be granted in the cycle whose frame takes it past 118
  frames, or in the cycle after, before it is dropped. The four trials of ring_limits no longer
  reached either cycle. Since the reset time moved to 51037 ns for the mended replays, the lane 0
  reset crosses the cycle in which the framer takes a record of lane 0, not the age limit. The
  first slot freed about 120 cycles before the late packet's limit frame at shifts -2 and -1 and
  about 76 cycles after it at 0 and 1, so the mutant gave the same outcomes as the design.
* Chip 5 (rtl/crx_pkg.sv:59, bit 4 of ``16 * lane + 16`` inverted, in head_neighbours_q) is the
  drawn copy of chip 4. In mutated.v the changed bit still enters only the mux that is compared
  with the step of bin 10 (``_05350_ - 4'ha``). The head bin's alias step is 16, 32, 48 or 64 in
  the design and 0, 48, 32 or 80 in the mutant, none within one step of 10, so bit 10 of head_neighbours_q is the same for every head bin and no input can change an
  output. Applied by hand to that comparison alone, merge and channelizer pass and print the same
  log as the unchanged RTL. Applied to every copy of the alias step, merge fails as before
  ("packet 0 replayed 2 times").
* Chip 93 (rtl/crx_replay.sv:162, finish stuck at 0 in ``!finish`` of abort_pending, u_replay0
  alone) is chip 92's change, and the argument given for 92 above holds. Slot 0 keeps
  abort_pending at 1 after each aborted record. While the slot is idle that bit reaches only the
  registered aborting and eligible, eligible stays 0 because busy is 0, and the grant loads
  abort_pending again. The stale aborting of the load cycle is never read, because the framer reads
  aborting only for an eligible slot or for the slot it selected while that slot was eligible.
  Applied by hand, lane_stops, resets, ring and workload pass, and the lane_stops and resets logs
  equal those of the unchanged RTL.
* Chip 95 (rtl/crx_spi.sv:167, request_new inverted as the load condition of reg_wdata) is chip
  94's change, and the argument for 94 holds: the value loaded one cycle before the request equals
  the design's in the request cycle. Outside that cycle reg_wdata differs only in the cycles between
  a change of hold_wdata and its request. It reaches the register file through the chip's and
  crx_core's boundary registers, in step with reg_req, and the register file loads wdata_q only
  with a request, so the difference never passes wdata_q. Applied by hand, spi passes and prints
  the same log as the unchanged RTL.

The ring run now has a second set of four trials in ring_limits, the age trials. They play the
limits case with lane 1's packet 750 ns later (2300 ns), so that its first record stays clear of
the read guard at every phase, adc_clk2 paused for 1000 ns instead of 400 ns, which moves lane 2's
frames against the framer's records, and the lane 0 reset at 51537 ns. While the framer issues
records back to back, an aborted record can only be taken where a record ends, so the trials move
that end against the frame by the phase of the start against host_clk_out (0, 3, 2 and 1 cycles).
The probe gave a first free slot 5 and 4 cycles before the frame that takes the late packet past
118 frames and 1 and 2 cycles after it, and the same with the reset anywhere from 51137 to
51737 ns. The late packet must be replayed in the first two trials and dropped in the last two. The old trials keep their checks, now described as the framer crossing they meet.

.. list-table:: The ring run, by hand-applied mutant
   :header-rows: 1
   :widths: 26 30 44

   * - RTL
     - ring before
     - ring with the age trials
   * - unchanged
     - pass
     - pass, 48 entries opened, 44 replayed, 4 dropped
   * - chip 1 (entry 0)
     - pass
     - fail, 2 errors: "48 entries opened, but 45 replays and 4 entries dropped at the age limit"
       and "age trial 2 (phase 2): the late packet was replayed, though the first slot frees after
       the frame that takes it past 118 frames"

The sign-off's own mutant bench of release_1_2 (its mutated.v and models, built as
bench0/build.log.cmd gives it but with this bench's tb/ and the flags of runs/N.log.cmd) agrees:
ring fails with +signoff_mutant=1 on the same two lines and passes with the mutants off, merge and
ring pass with 5, lane_stops and ring with 93, and spi and ring with 95.

On the mutant, trial 2 grants the late packet at 119 frames in the cycle in which it is dropped, so
it counts in both REPLAY_COUNT and DROP_OLD_COUNT. The ring run took 1.0 s before and 1.3 and
1.6 s in two runs of the bench after, and the twelve runs took 21.1 and 21.6 s together. All 12
runs pass, and make powerup passes 32 of 32.

Weakness: the age trials meet windows of one and two cycles that were found with the probe, as the
old trials did. A change of the slot schedule or the framer within the specification can move the
free slot across the frame, and the part then fails a correct design with the age trial message.
No input can show chips 5, 93 and 95, and no proof was run for them.

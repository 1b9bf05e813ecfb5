Release 1.3: the sync start of the first detection after a reset
================================================================

Release 1.2 (runs/release_1_2b.rst) moved the sync start three frames back, so that a replay
starts at or before the first sample of the sync word in steady capture. The first detection of a
symbol phase after capture is enabled, after a core reset or after a lane reset kept the later
start. This record gives the cause, the mend, the tests before and after it, and the runs that laid
out the mended sources at both levels and ran the sign-off command on them. Release 1.3 is commit
4c76cc8.

Cause
-----

The detection pipes (rtl/crx_detect.sv) took the earlier start, three frames before the older
frame of the oldest decision, only when the phase's history already held SYNC_LENGTH decisions
before the new one. The SYNC_LENGTH-th decision of a phase since its reset kept
n + 2 - 4 x SYNC_LENGTH, the phase's first decision frame less two, which is frame 0 to 3. Its
first symbol can begin up to three frames before that. In the chip bench at TAPS = 3 (part
sync_first below), 19 of 96 first records after capture on or a lane reset started 5 to 19 samples
into the sync word, all from ring index 2 or 3, while the frames before them were in the ring.

The histories clear only at a datapath or lane reset, and the lane's frame index restarts at 0
there. A history that holds exactly SYNC_LENGTH decisions therefore made its first decision in
frame 2 to 5 after the reset, and n - 4 x SYNC_LENGTH - 1 is then frame 0 or earlier.

Change
------

78334d7: such a history takes frame 0, the first frame written since the reset, as its sync start,
so that every detection's sync start is (n - 4 x SYNC_LENGTH - 1) mod 128 but never before the
lane's first frame after a reset (Euporie-CRX Specification, section Correlator). The rule covers
capture enable, the core reset and lane resets, which clear the histories in the same way. The
reference model (model/detect.py) follows it, and the detection unit vectors are generated from
it again (``python3 -m model.gen_det_cases tests/cases``).

76aa94f adds the part sync_first to the chip bench's channelizer run (tb/crx_tb_sync_first.svh).
Over 32 rounds it switches capture on before lane 0's packet and releases lane resets of lanes 1
and 2 before theirs, so that each sync word begins at lane sample 8 x TAPS + 4 to 8 x TAPS + 35
(28 to 59 at TAPS = 3), and checks each first record against the limits of the sync_start part
(first frame at most 4 ADC samples after the first sample of the sync word and at most 40 before
it). A sync word that begins less than 8 x TAPS samples into the lane is replayed from frame 0, up
to 23 samples into it; the part does not place one there.

=========================================== ============================ ========================
test                                        before (crx_detect.sv of     after (78334d7)
                                            6bc9c23)
=========================================== ============================ ========================
channelizer run, part sync_first, 96 first  19 late by 5 to 19 samples,  none late or early;
records                                     all from ring index 2 or 3   first frames 4 to 31
                                            (lane 0: 5, lane 1: 8,       samples before the
                                            lane 2: 6)                   sync word
detection unit benches, 6 generated cases   4 fail: count, lane, reset,  6 pass
                                            random3 (144, 192, 18 and 13
                                            errors)
chip bench, 12 runs                         channelizer fails on         12 pass in about 34 s;
                                            sync_first                   channelizer also from
                                                                         seeds 1 and 2
=========================================== ============================ ========================

Both levels were laid out again from these sources by a new run (``make chip-fill``), and the
views and pictures were written from that layout (8f1c932). crx_core's global route of it ends
with 2 tracks of overflow on two Metal2 gcell edges at the partition's west edge, against none in
release_1_2b; detailed routing ends clean, and the row is in signoff/pending (2f85c67).

Runs
----

release_1_3 was ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of 4c76cc8, with build/ a
link to an empty folder, an empty HOME and 8 threads for each sign-off. It took 74 min 20 s, and
22 of 22 steps passed. crx_core's and crx_chip's final DEF have the same SHA-256 as those of the
working build that wrote the committed views (8f1c932), and the sign-off command's rebuilt check
compared the committed text views with the clone's at both levels.

========================== ======= ==========================================================
step                       time    result
========================== ======= ==========================================================
core-gds to views          13 min  every step passed
signoff-core               27 min  SIGNOFF PASS crx_core: 28 passed; not applicable: lock,
                                   frozen, levels, goals, faults, record (--record)
signoff-chip               32 min  SIGNOFF OPEN crx_chip: 29 passed; open: routing (tool
                                   row); not applicable: lock, frozen, faults, record
own checks                 3 min   13 passed (flat-timing to core-crossings)
========================== ======= ==========================================================

The chip bench ran in both sign-offs with the part sync_first: at crx_chip, the channelizer run
checked 96 first sync starts (none late or early, first frames 31 to 4 ADC samples before the
sync word) and the sync_start part 96 sync starts (first frames 31 to 5 samples before it).
crx_chip's gatesim check passed all 96 gate-level runs, and crx_core's 24 of 24 items. The mutants
checks caught 28 of 30 and 20 of 20 (crx_core) and 29 of 30 and 18 of 20 (crx_chip), with the
survivors of release_1_2b.

crx_chip's worst hold path at the fast corner, +0.029 ns against +0.089 ns in release_1_2b, is the
scan input of lane 2's first capture flop (u_lane2.u_capture.capture_i[0], from
u_lane2.u_capture_sync.meta) in the adc_clk2 domain, behind a hold buffer. crx_chip's logic is
that of release 1.2; its placement and tree were made again around the new crx_core views.

CI (.ci/run with an empty HOME) passed 11 of 11 on a clean clone of 9c07e14 in 28 min 14 s, beside
this run; 9c07e14 changes only documents after 4c76cc8.

Figures
-------

================================================= ====================== ======================
figure                                            release_1_2b           release_1_3
================================================= ====================== ======================
crx_core setup and hold (sign-off)                +0.333 ns, +0.100 ns   +0.687 ns, +0.101 ns
crx_chip setup and hold (sign-off)                +1.433 ns, +0.089 ns   +1.326 ns, +0.029 ns
flat setup and hold, func                         +0.568 ns, +0.086 ns   +0.685 ns, +0.065 ns
flat core tree at slow                            3.391 ns, skew 0.353   3.445 ns, skew 0.475
crx_core's own tree at slow                       1.864 ns, skew 0.286   1.816 ns, skew 0.321
idle over full-load standard-cell power           9.1% (5.277 against    9.1% (5.250 against
                                                  57.788 mW)             57.747 mW)
flat utilization                                  53.27%                 53.30%
cells after synthesis, crx_core and crx_chip      38,386 and 2,908       37,659 and 2,908
replay speed (bench, workload run)                2.00                   2.00 (workload rounds
                                                                         2.05, staggered 2.00)
crx_core global route overflow                    none                   2 tracks (Metal2)
crx_chip gate-level runs                          96 of 96 pass          96 of 96 pass
================================================= ====================== ======================

The exit-criteria figures are in doc/exit_figures.rst, written by ``make exit-figures`` from this
run's reports.

Open and not run
----------------

- crx_chip's routing check still fails its top_layer item on the 54 signal ports, which stand on
  the bond pads' TopMetal2. It was tried again in this run with the command's version 1.6d, with
  the same result. It stays in signoff/pending as a tool row, and flow/check_signal_layers.py
  (make chip-signal-layers, passed in this run) finds no routed net above Metal5.
- crx_core's global route overflow of 2 tracks (signoff/pending).
- Mutant survivors: crx_core's 3 and 18 and crx_chip's 5, 93 and 95, argued in
  runs/mutant_survivors.rst to change no output. No proof was run for them.
- The kit's extra rule decks were left out on crx_core, as the command does at over 10,000 cells.
- No bench case places a sync word less than 8 x TAPS samples into the lane, where the replay
  starts from frame 0 up to 23 samples into the sync word (Euporie-CRX Specification, section
  Correlator); that bound rests on the section's reasoning, not on a run.

Release bars
------------

``make release`` ran in the same clone after make signoff, in 58 min: the views' manifest, then
the sign-off command with ``--release`` on each level, each into a folder of its own.

========================== ======= ==========================================================
step                       time    result
========================== ======= ==========================================================
views-manifest             2 s     the table in `Hand-off views`_
release-core               24 min  SIGNOFF PASS crx_core with --release: 29 passed, record
                                   20 of 20
release-chip               34 min  SIGNOFF FAIL crx_chip: 30 passed, record 21 of 21; failed
                                   only on routing, the tool row, which the bars do not allow
                                   to stay open
========================== ======= ==========================================================

::

    fail top_layer: 54 nets above Metal5: adc_clk0 on TopMetal2 at 105.000 790.000 um,
      adc_clk1 on TopMetal2 at 105.000 1725.000 um, ... and 49 more

Hand-off views
--------------

``make views-manifest`` (flow/views/manifest.py) wrote the table below from build/views of the
clone of release_1_3. The GDS, netlists and SPEF are not committed; LEF, Liberty and SDC are in
views/, equal byte for byte to the clone's, and the sign-off command's rebuilt check compared them
at both levels.

.. table written by flow/views/manifest.py from build/views of commit 4c76cc8 (make views-manifest)

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 12 22 12 54

   * - level
     - view
     - bytes
     - SHA-256
   * - crx_core
     - crx_core.gds
     - 74220542
     - ``1499c1e871a61ec7420e11ca48ad71ef2ec879170170caba8dc5b8943fa65c5e``
   * - crx_core
     - crx_core.lef
     - 98578
     - ``f1d75b8ec19b12bb16f3cb37efc297cf055277d6a30876b255f1d457d9d6a0c4``
   * - crx_core
     - crx_core.pg.v
     - 7771342
     - ``424ecbeb2beb9b067be92c9c6d7186df1babe85389b0053128a4a5e483874954``
   * - crx_core
     - crx_core.v
     - 6296600
     - ``abe4aa8ed9e065a03d9dfab8823f72e6ac18aea15d8047a9baf98c4e0d88d658``
   * - crx_core
     - crx_core_fast.lib
     - 443941
     - ``2c425664441ee319e04eeb096055806cf708e6044ce797f9649eb1b62f774320``
   * - crx_core
     - crx_core_fast.spef
     - 55063584
     - ``3e715c135d909504844c11f704837de603010184625df19616d0f3fffaacd280``
   * - crx_core
     - crx_core_func.sdc
     - 58641
     - ``4d7506da5ea415e8cb72a4c63c3cc826b4a344056af00f2ce3da1efdb6888434``
   * - crx_core
     - crx_core_shift.sdc
     - 58778
     - ``eb71900820015ef8ed331a70771cec48951c3c785a39b20a1ed479c09a81d317``
   * - crx_core
     - crx_core_slow.lib
     - 442683
     - ``6b7cf0e1756d3f588a748a70b06bc701e158c651d7b34af0575cf44d374884d0``
   * - crx_core
     - crx_core_slow.spef
     - 55063584
     - ``a1a88bd145f2355cf57c6be554827596dde6d92e8a8d5e2df3e2953cb547a175``
   * - crx_core
     - crx_core_typ.lib
     - 443265
     - ``d0a901b23de0faf66c31fc02c9d86bc46ce31c143b83410763f8f0de697d7270``
   * - crx_core
     - crx_core_typ.spef
     - 55063581
     - ``5bfb5a243b7b3d6c29c27f112339092727b10f0de64a86627b8f3e9ea0278431``
   * - crx_chip
     - crx_chip.gds
     - 141977300
     - ``e23f3b67a21bb7924442030fbd1210345cdef391ebb348ef50871feaf270d713``
   * - crx_chip
     - crx_chip.lef
     - 16474
     - ``8fed0287a409a763cb3fc5ddfeb57db80b6c10f867976ad1f091c88ed5fc4653``
   * - crx_chip
     - crx_chip.pg.v
     - 748174
     - ``466499b4283d3980f536a79207d67c39e203197506a520226ab62171c10e90a3``
   * - crx_chip
     - crx_chip.v
     - 611990
     - ``15cd3489adba0bc50033c5d7b9aff623c571676355fce3d2e256a85ee4adceb7``
   * - crx_chip
     - crx_chip_fast.lib
     - 210360
     - ``869caae420b0223bfab39ad4bc87af7b10bc8054834c87ebe3edc793482f8822``
   * - crx_chip
     - crx_chip_fast.spef
     - 4842989
     - ``0ddea9b3b2fc54b9491d38c28591bd576e460dfc0a770c0bdb9a223b048880d5``
   * - crx_chip
     - crx_chip_func.sdc
     - 27195
     - ``f6d790adf035ab55472777d20774104070e4a7035a7b2ce42c6c422dd5bfa072``
   * - crx_chip
     - crx_chip_shift.sdc
     - 13827
     - ``ee3561e2cb18f5af3111885c941007f89ba859af754ed9196e879b2c70266881``
   * - crx_chip
     - crx_chip_slow.lib
     - 210695
     - ``135a53634d6773b096f7496bb53e81b6838ab650468af8109afa24bf0bf3fa87``
   * - crx_chip
     - crx_chip_slow.spef
     - 4842989
     - ``ad25453739f50fc84473d1883974597d351b9d152426e5aa826c165377a93bae``
   * - crx_chip
     - crx_chip_typ.lib
     - 209806
     - ``5f79fb84ef59ca4f42f20d209c7fc1c4cd7cf69206c306c74cbcc49befe4468a``
   * - crx_chip
     - crx_chip_typ.spef
     - 4842986
     - ``94c48f516edc13aab0d6593b379ec5e02093326b1b93fd4239332a02045107b9``

Release 1.4: crx_chip's supply rings 5 um apart
===============================================

Release 1.3 (runs/release_1_3.rst) passed the sign-off command at crx_core and was open at
crx_chip only on its routing tool row, but its layout broke one of the kit's rules that the
command's DRC deck does not run: TM2.bR, at least 5.0 um between TopMetal2 lines where one is wider
than 5.0 um and the two run side by side for more than 50 um. This record gives the cause, the
change, the checks before and after it, and the run that laid out the changed chip and ran the
sign-off command on both levels. Release 1.4 is commit a049096.

Cause
-----

crx_chip's VDD and VSS rings (flow/crx_chip/pdn.tcl) were 10 um wide and 3.0 um apart around the
whole core. Their TopMetal2 sides, horizontal on the south and north, ran side by side for about
1848 um and broke TM2.bR, with markers at the middle of each pair, (1260.00, 332.26) and (1260.00,
2185.22). Their TopMetal1 sides, upright on the west and east, are not held to the rule.

The sign-off command's DRC runs the kit's deck without its recommended rules, of which TM2.bR is
one. The kit's deck with them on (make chip-recommended, KLayout 0.30.8) reports no TM2.bR marker
on that layout either: it measures the layer against its own part wider than 5.0 um, and the
shielding of that two-layer measurement hides the pair; the same measurement without shielding
finds both.

Change
------

0b31dd4 adds flow/check_wide_space.py, the project's own check of TM2.bR on the filled chip GDS,
with eleven drawn cases (flow/test_check_wide_space.py), as the target chip-wide-space, which make
signoff runs after chip-signal-layers. It also adds make chip-recommended, a probe that runs the
kit's tables holding its recommended rules (topmetal2, pad, npnsubstratetie, mim) with those rules
on, and lists their markers (flow/crx_chip/drc_markers.py).

a049096 sets the rings 5.0 um apart and cuts their offset from the core from 4 to 2 um, so that the
outer ring keeps its place, 0.76 um inside the pads' inner edge at 320 um from the die edge, and
the inner ring moves 2 um outward. crx_chip was laid out again from its floorplan (make chip-fill);
crx_core is unchanged. views/crx_chip's Liberty views and the chip pictures come from that layout.

Checks before and after
-----------------------

======================================== ============================= ============================
check                                    release 1.3's layout          release 1.4's layout
                                         (4c76cc8)                     (a049096)
======================================== ============================= ============================
flow/check_wide_space.py on the filled   FAIL: 2 markers, space 3.00   PASS: 0 markers
chip GDS (TM2.bR)                        um at (1260.00, 332.26) and
                                         (1260.00, 2185.22)
its eleven drawn cases                   11 of 11 as expected          11 of 11 as expected
the kit's deck, recommended rules on     TM2.bR: no marker; Pad.fR:    TM2.bR: no marker; Pad.fR:
(make chip-recommended, 12 min)          846 markers                   846 markers
======================================== ============================= ============================

The columns for release 1.3 were run on its layout rebuilt in a working build from 9b529e8 (make
chip-fill), before the change. The Pad.fR markers lie at the 72 bond pads: 459 on Metal2, 72 on
each of Metal3 to TopMetal1 and 99 on TopMetal2. Each bond pad's metal reaches 3 um beyond its pad
opening toward its pad cell, which joins it on Metal2, where the rule asks for 7 um. They are
listed in the integration notes' Known limits and are not mended here.

Before the clean run, a partial sign-off of crx_chip on the working build (grid, routing, antenna,
ir, drc, lvs, slack, electrical, clocks) passed grid, antenna, slack, electrical, clocks and ir,
was open on the routing tool row, and failed lvs only because crx_core had not been signed off in
that build. Its drc had not finished after two hours and was stopped.

Runs
----

A first attempt at release_1_4 was stopped: the partial sign-off above and CI ran beside it, and
the kernel killed the reader of crx_core's rtl check for want of memory (SIGNOFF FAIL crx_core on
rtl, 27 passed). Nothing of it is used here.

release_1_4 was ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of a049096, with build/ a
link to an empty folder, an empty HOME and 8 threads for each sign-off, with no other run on the
machine. It took 64 min, and 23 of 23 steps passed. crx_core's and crx_chip's final DEF have the
same SHA-256 as those of the working build that wrote the committed views (a049096), and the
sign-off command's rebuilt check compared the committed text views with the clone's at both
levels. crx_core's netlist, LEF and Liberty views equal release 1.3's (`Hand-off views`_).

========================== ======= ==========================================================
step                       time    result
========================== ======= ==========================================================
core-gds to views          11 min  every step passed
signoff-core               22 min  SIGNOFF PASS crx_core: 28 passed; not applicable: lock,
                                   frozen, levels, goals, faults, record (--record)
signoff-chip               27 min  SIGNOFF OPEN crx_chip: 29 passed; open: routing (tool
                                   row); not applicable: lock, frozen, faults, record
own checks                 3 min   14 passed (flat-timing to core-crossings), chip-wide-space
                                   among them
========================== ======= ==========================================================

::

    PASS TM2.bR: 0 markers (space 5.0 um beside a line wider than 5.0 um over a run of more
      than 50.0 um) in crx_chip of .../build/chip_flow/crx_chip_filled.gds
    11 of 11 cases as expected

crx_chip's gatesim check passed all 96 gate-level runs (24 of 24 items). The mutants checks caught
28 of 30 and 20 of 20 (crx_core) and 29 of 30 and 18 of 20 (crx_chip), with the survivors of
release_1_3. crx_chip's worst hold path at the fast corner is again the scan input of lane 2's
first capture flop, at +0.029 ns.

CI (.ci/run with an empty HOME) passed 11 of 11 on a clean clone of a049096 in 33 min, before this
run.

Figures
-------

================================================= ====================== ======================
figure                                            release_1_3            release_1_4
================================================= ====================== ======================
crx_core setup and hold (sign-off)                +0.687 ns, +0.101 ns   +0.687 ns, +0.101 ns
crx_chip setup and hold (sign-off)                +1.326 ns, +0.029 ns   +1.326 ns, +0.029 ns
flat setup and hold, func                         +0.685 ns, +0.065 ns   +0.685 ns, +0.065 ns
flat core tree at slow                            3.445 ns, skew 0.475   3.445 ns, skew 0.475
idle over full-load standard-cell power           9.1% (5.250 against    9.1% (5.250 against
                                                  57.747 mW)             57.747 mW)
crx_chip sign-off power                           91.958 mW              91.958 mW
flat utilization                                  53.30%                 53.30%
cells after synthesis, crx_core and crx_chip      37,659 and 2,908       37,659 and 2,908
crx_core global route overflow                    2 tracks (Metal2)      2 tracks (Metal2)
TM2.bR markers on crx_chip (own check)            2                      0
================================================= ====================== ======================

The exit-criteria figures in doc/exit_figures.rst, written by ``make exit-figures`` from this run's
reports, equal release_1_3's.

Open and not run
----------------

- crx_chip's routing check still fails its top_layer item on the 54 signal ports, which stand on
  the bond pads' TopMetal2; tried again in this run with the command's version 1.6d, with the same
  result. flow/check_signal_layers.py (make chip-signal-layers, passed) stands in.
- The kit's recommended rule Pad.fR: 846 markers at the bond pads, not mended (above).
- The kit's deck with its recommended rules reports no TM2.bR marker where the rule is broken;
  flow/check_wide_space.py stands in for it.
- crx_core's global route overflow of 2 tracks (signoff/pending).
- Mutant survivors: crx_core's 3 and 18 and crx_chip's 5, 93 and 95, argued in
  runs/mutant_survivors.rst to change no output. No proof was run for them.
- The kit's extra rule decks were left out on crx_core, as the command does at over 10,000 cells.

Release bars
------------

``make release`` ran in the same clone after make signoff, in 54 min: the views' manifest, then
the sign-off command with ``--release`` on each level, each into a folder of its own.

========================== ======= ==========================================================
step                       time    result
========================== ======= ==========================================================
views-manifest             1 s     the table in `Hand-off views`_
release-core               24 min  SIGNOFF PASS crx_core with --release: 29 passed, record
                                   20 of 20
release-chip               30 min  SIGNOFF FAIL crx_chip: 30 passed, record 21 of 21; failed
                                   only on routing, the tool row, which the bars do not allow
                                   to stay open
========================== ======= ==========================================================

::

    fail top_layer: 54 nets above Metal5: adc_clk0 on TopMetal2 at 105.000 790.000 um,
      adc_clk1 on TopMetal2 at 105.000 1725.000 um, adc_clk2 on TopMetal2 at 928.000 105.000 um, ...

Hand-off views
--------------

``make views-manifest`` (flow/views/manifest.py) wrote the table below from build/views of the
clone of release_1_4. The GDS, netlists and SPEF are not committed; LEF, Liberty and SDC are in
views/, equal byte for byte to the clone's, and the sign-off command's rebuilt check compared them
at both levels. Each GDS and SPEF carries the date it was written (the GDS library's dates, the
SPEF's DATE line), so their checksums differ from build to build of the same layout; crx_core's
netlist, LEF and Liberty views have the checksums of release 1.3's.

.. table written by flow/views/manifest.py from build/views of commit a049096 (make views-manifest)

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
     - ``2067b2a3de363bf1078409ffcdd127aa95b47698a9374a884f4fa5298f0a5d80``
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
     - 55063582
     - ``147adbea2d444d26c917569ef31cc7bcbf92c9a4176b7f7cbcd04c6e8600b4e3``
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
     - 55063582
     - ``528f4f67407598a9ec8e8bf4fe0efad3851620898fc0f11586d03e5dec8b9992``
   * - crx_core
     - crx_core_typ.lib
     - 443265
     - ``d0a901b23de0faf66c31fc02c9d86bc46ce31c143b83410763f8f0de697d7270``
   * - crx_core
     - crx_core_typ.spef
     - 55063579
     - ``af33d097885b5d741957a14f849843a89bcb75baa03bfb3de13b4d7617a1255a``
   * - crx_chip
     - crx_chip.gds
     - 141977300
     - ``3b51b28270cd4240285c9229d9441c6e4a7d3c115ba8b4127913fedd5040883b``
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
     - 210341
     - ``907b1cb0315ce6ac1ff15923a675d1c2847200cc737a7fcc2a009b1d5333dac0``
   * - crx_chip
     - crx_chip_fast.spef
     - 4842526
     - ``0f4fb6a838192867b4d81915dfc08c68d53b37ec43c4d545db65043d57ecc7fd``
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
     - 210731
     - ``2681ee6ffc46f88fa9c9c04a1a111587783161d61d4a3a3612f3ba7d487678bc``
   * - crx_chip
     - crx_chip_slow.spef
     - 4842526
     - ``59694ddf2d460b12250b46fea8675f20280ce7f24bd04d425fa4aab19c79d90a``
   * - crx_chip
     - crx_chip_typ.lib
     - 209853
     - ``67d94936434e7d72e93d361bb504216be10201352aa8d46ef32148348c7a8d84``
   * - crx_chip
     - crx_chip_typ.spef
     - 4842523
     - ``c53d4f0af80256b0144d1cda4a9052e72f5a922cae26cfdecfedd53d32dea440``

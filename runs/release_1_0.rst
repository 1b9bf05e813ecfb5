Release 1.0
===========

Release 1.0 is commit c7daedf. The run release_1_0 took a fresh clone of it, with build/ a link
to an empty folder, through ``make signoff SIGNOFF_ARGS=--record`` and then ``make release`` in
the same clone, one after the other: both levels from the sources to GDS and their hand-off views,
the sign-off command on each level, the project's own checks, the views' sizes and checksums, and
the sign-off command's release bars on each level. The commits after c7daedf change only records
and documents (runs/, doc/, README.md), none of which the flow or the sign-off command reads.

Verdicts
--------

=========== ====================================== ==============================================
level       make signoff                           release bars (``make release``)
=========== ====================================== ==============================================
crx_core    SIGNOFF PASS, 28 passed                SIGNOFF PASS, 29 passed (record 20 of 20)
crx_chip    SIGNOFF OPEN, 29 passed, open only on  SIGNOFF FAIL, 30 passed (record 21 of 21),
            routing (top_layer, the tool row)      failed only on routing (top_layer, the tool
                                                   row), since a release allows nothing open
=========== ====================================== ==============================================

crx_core is signed off and passes the release bars. crx_chip is not signed off: its one failing
item is the routing check's top_layer, which counts the 54 ports that stand on the bond pads'
TopMetal2 and is listed in signoff/pending as the tool row crx_chip:routing:top_layer.
flow/check_signal_layers.py stands in for it (``make chip-signal-layers``, passed in this run). The
row was tried again with version 1.6d of the sign-off command, with the same result.

Durations
---------

========================= =========== ==================================================
step                      duration    note
========================= =========== ==================================================
make signoff, builds      10 min      core-gds to views, from the sources
signoff-core              43 min      ``signoff run signoff/crx_core.toml -j 8 --record``
signoff-chip              44 min      ``signoff run signoff/crx_chip.toml -j 8 --record``
own checks                3 min       flat-timing to core-crossings
make signoff, in all      99 min 41 s 22 steps passed, 0 failed
views-manifest            39 s        the views written again before hashing (see below)
release-core              55 min      ``signoff run signoff/crx_core.toml -j 8 --release``
release-chip              39 min      ``signoff run signoff/crx_chip.toml -j 8 --release``
make release, in all      94 min 37 s 2 steps passed, release-chip failed on its tool row
========================= =========== ==================================================

The landing test (``.ci/run``) of c7daedf ran on the same machine during the first 53 minutes of
``make signoff``, so the builds and signoff-core took longer than alone. The runs/signoff.csv that
``--record`` wrote equals the committed one: every recorded figure is
the same as in make_signoff_2.

make signoff
------------

========================== ====== ==================================================================
step                       result figure
========================== ====== ==================================================================
core-gds, core-views       pass   crx_core routed with no router violation
core-equivalence-routed    pass   routed netlist equal to the RTL from reset
core-clocks                pass   insertion 1.787 ns, skew 0.289 ns at slow (budgets 2.0 and 0.35)
chip-gds, chip-fill, views pass   crx_chip routed, filled and sealed; 24 views of both levels
signoff-core               pass   SIGNOFF PASS crx_core: 28 passed
signoff-chip               open   SIGNOFF OPEN crx_chip: 29 passed, open only on routing's tool row
flat-timing                pass   func setup +0.442 ns slow, hold +0.049 ns fast; shift hold +0.049
                                  ns fast; core tree 3.375 ns and 0.393 ns at slow
power                      pass   idle standard-cell power 8.6% of full load (4.91 against 57.25 mW)
chip-clocks                pass   every ADC, host and core-insertion figure met at both corners
chip-spi-timing            pass   SPI capture setup 3.230 ns, hold 0.582 ns at slow; 4.163 and 0.205
                                  ns at fast
chip-signal-layers         pass   no routed net of crx_chip above Metal5; the check's own test
                                  rejects a wire on TopMetal1 and an unknown via
scan-sim, scan-sim-chip    pass   4 and 5 chains shifted, no wrong bit
xcheck, xcheck-netlist     pass   no control output unknown after reset, RTL and netlists
flat-utilization           pass   52.77% against 53%, within 0.5 points
views-check                pass   every view of both levels read back
pad-order-check            pass   72 pads as the interface gives them and as routed; fails on each
                                  of 4 faults
core-crossings             pass   285 nets across the stacked ring rows (placed database)
========================== ====== ==================================================================

Sign-off excerpts
-----------------

crx_core, ``make signoff``::

   SIGNOFF PASS crx_core: 28 passed; not applicable: lock, frozen, levels, goals, faults, record
   slack setup/func/slow_1p08V_125C pass 0.38941 ns, u_chan.u_fft.issue_k[0] to u_chan.u_fft.pair_q[1][11]
   slack hold/func/fast_1p32V_m40C pass 0.08856 ns
   mutants all pass 93.333 % (at least 85), 28 of 30 caught (1 set aside); control pass 85 % (at least 70), 17 of 20
     survivor 3 (all) crx_fft16.sv:375, 18 (all) crx_playback.sv:268, 98 (control) crx_framer.sv:232,
     105 (control) crx_replay.sv:89, 107 (control) crx_fft16.sv:404
   coverage lines pass 99.845 %, branches pass 99.167 %
   ir drop/VDD pass 0.05075 % (at most 1.5); power total pass 66.89 mW on the workload run, typical
   drc pass 3 of 3 items (the extra decks left out); lvs 12 of 12 items passed
   size 35355 cells (at most 87000), buffers and ties aside; synthesis 36,888

crx_chip, ``make signoff``::

   SIGNOFF OPEN crx_chip (not signed off): 29 passed; open: routing; not applicable: lock, frozen, faults, record
   slack setup/func/slow_1p08V_125C pass 1.531 ns, adc_d1[1] to u_lane1.u_capture.capture_q[1]
   mutants all pass 93.333 % (at least 85), 28 of 30 caught (1 proved equivalent); control pass 90 % (at least 70), 18 of 20
     survivor 0 (all) crx_arbiter.sv:350, 4 (all) crx_pkg.sv:55, 92 (control) crx_replay.sv:150,
     94 (control) crx_spi.sv:167
   coverage lines pass 99.866 %, branches pass 99.084 %
   ir drop/VDD pass 0.54358 % (at most 1.5), 6.52 mV; power total pass 86.96 mW
   drc pass 3 of 3 items (the extra rules run: 4,493 cells); lvs 24 of 24 items passed
   goals pass: bench_replay_speed 2.05 (at least 2), die_area_um2 6.3504e+06 (at most 6.36e+06)
   routing top_layer fail 54 nets above Metal5: adc_clk0 on TopMetal2 at 105.000 790.000 um, ... [open: tool: ...]

crx_core, ``make release`` (``signoff run signoff/crx_core.toml -j 8 --release``)::

   SIGNOFF PASS crx_core: 29 passed; not applicable: lock, frozen, levels, goals, faults
   record pass 20 of 20 items: the run's figures lie within 2% of runs/signoff.csv
   drc pass 3 of 3 items; note: the kit's extra rules were not run: this is a release of over 10,000 cells
   mutants pass, survivors 3, 18 (all) and 98, 105, 107 (control), as in make signoff
   rtl pass 7 of 7 items; note: not a full proof: 392 of 22551 compare points rest on 20000 random cycles

crx_chip, ``make release`` (``signoff run signoff/crx_chip.toml -j 8 --release``)::

   SIGNOFF FAIL crx_chip (not signed off): 30 passed; failed: routing; not applicable: lock, frozen, faults
   routing top_layer fail 54 nets above Metal5: adc_clk0 on TopMetal2 at 105.000 790.000 um, ... (the tool row)
   record pass 21 of 21 items; goals pass 2 of 2; levels pass 1 of 1
   drc pass 3 of 3 items; note: the extra rules were run (4,493 cells)
   mutants pass, survivors 0, 4 (all) and 92, 94 (control), as in make signoff

Figures
-------

The recorded figures are in runs/signoff.csv. The exit-criteria figures are in doc/exit_figures.rst,
written by ``make exit-figures EXIT_RUN=release_1_0`` in the release clone from this run's reports;
they equal those of make_signoff_2.

=========================================== =============================
figure                                      release_1_0
=========================================== =============================
crx_core setup at slow, hold at fast        +0.389 ns, +0.089 ns
crx_chip setup at slow, hold at fast        +1.495 ns, +0.020 ns
flat setup at slow, hold at fast            +0.442 ns, +0.049 ns
flat core tree insertion and skew, slow     3.375 ns, 0.393 ns
crx_core's own tree, slow                   1.787 ns, 0.289 ns
ADC capture slack, worst lane and edge      setup 1.507 ns, hold 1.017 ns (slow)
ADC data spread per lane                    0.691 to 0.700 ns (slow)
host port output delay spread               0.808 ns slow, 0.520 ns fast
SPI capture slack                           setup 3.230 ns, hold 0.205 ns at worst
flat utilization                            52.77%
die                                         6.3504e6 um2
IR drop, crx_core and crx_chip              0.051%, 0.544%
power, crx_core and crx_chip (sign-off)     66.89, 86.96 mW
idle over full-load standard-cell power     8.6% (4.91 against 57.25 mW)
mutants, crx_core's draw                    28 of 30, 17 of 20
mutants, crx_chip's draw                    28 of 30, 18 of 20
coverage, crx_core and crx_chip             99.8/99.2%, 99.9/99.1% (lines/branches)
synthesis, crx_core and crx_chip            36,888 and 2,916 cells
=========================================== =============================

Hand-off views
--------------

``make views-manifest`` (flow/views/manifest.py) wrote the table below from build/views of the
release clone at c7daedf; it is copied here. The GDS,
netlists and SPEF are not committed; LEF, Liberty and SDC are in views/, and the sign-off
command's rebuilt check compared them with these.


.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 12 22 12 54

   * - level
     - view
     - bytes
     - SHA-256
   * - crx_core
     - crx_core.gds
     - 73247246
     - ``71abf50535893b54a8b4cc38770a75ebdbd0736a6f94c678382ba0d335b1ac05``
   * - crx_core
     - crx_core.lef
     - 99689
     - ``2a7432cd806eb087b8ec9c4eb35fd4b455e39fa133f05ae646d0493459029c5c``
   * - crx_core
     - crx_core.pg.v
     - 7625942
     - ``2fd131abf7a5961ad2a372b6e7591e4729cdcab0cc6b17f2609392b8d233e302``
   * - crx_core
     - crx_core.v
     - 6182130
     - ``b1bc658e32f9bff78347eaf1d1ea7606a08129aae15f53913ac42e3a34fd241d``
   * - crx_core
     - crx_core_fast.lib
     - 445019
     - ``a8b66fd9ecfcd99f6b43b4f9ca05516b2925d40d8f9d03091bd4a4e067b8ea18``
   * - crx_core
     - crx_core_fast.spef
     - 54213572
     - ``190fbfa56c24f7ce9a3efc3c6ecc56aed5db8e62a0d7499a63aa59522f2e5cfb``
   * - crx_core
     - crx_core_func.sdc
     - 57609
     - ``d3bf4aa3a1323f94d915cb09923e172c88f07345579b4b13d582bc55f482e7c0``
   * - crx_core
     - crx_core_shift.sdc
     - 57746
     - ``e79fe471c5fc2fd06cb48a4eb418ab2397aceae90186f1bbf3ea1dda1f8081ae``
   * - crx_core
     - crx_core_slow.lib
     - 443357
     - ``34be9fa8b82780a1b2c4dd2de0f885efad433236d39ad763a7010de49bcf43f7``
   * - crx_core
     - crx_core_slow.spef
     - 54213572
     - ``f769253c8d45a68a324b58d31120e51620f817aafe71a70252b643ead8332ece``
   * - crx_core
     - crx_core_typ.lib
     - 445318
     - ``db1c72a7e0d835ea4b304db215c7d9e1ed3f039c092f828d1641afeb566a8455``
   * - crx_core
     - crx_core_typ.spef
     - 54213569
     - ``8c809e39fb79211953d28e4f4089743d6527f2d01b95d0391dca34bdc161fd88``
   * - crx_chip
     - crx_chip.gds
     - 140945164
     - ``4d3571dbf80a532c044f4b7c5ac1556ae81923cb9d78b336f0fef86188fa1ff2``
   * - crx_chip
     - crx_chip.lef
     - 16474
     - ``8fed0287a409a763cb3fc5ddfeb57db80b6c10f867976ad1f091c88ed5fc4653``
   * - crx_chip
     - crx_chip.pg.v
     - 743057
     - ``6e85a304a2d646fb6f5ab65eac48c013d6c7e21ab91b0136f2e23c3d746f6a1c``
   * - crx_chip
     - crx_chip.v
     - 608283
     - ``60ecee551ca234f84cdda3b5c7027088d71685bfe22c853d1cf7b593f458ade9``
   * - crx_chip
     - crx_chip_fast.lib
     - 209978
     - ``64c487d6c1ca57dcc65db38dbe3f300b39fdc6cdf6cdf8d1b948c1fb91e8a3fa``
   * - crx_chip
     - crx_chip_fast.spef
     - 4837786
     - ``e7e25c2f5e2861e48b61a93117d3936aee32daf3a3400a51e415c7d30df9bc4e``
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
     - 210560
     - ``71456ac48c8fd8dff2e70c9602b6ce78e51b3ad3ef233909f0338a27950256ca``
   * - crx_chip
     - crx_chip_slow.spef
     - 4837786
     - ``7757222d6f2c6c3299c21612cdf3bfaf356b4cec5158cb512aba5bda8c6fec88``
   * - crx_chip
     - crx_chip_typ.lib
     - 209456
     - ``d40c0d9c7a03188f20ace623879f5990cbcac249a89d1a97034e02c284f07626``
   * - crx_chip
     - crx_chip_typ.spef
     - 4837783
     - ``dc155d77b12d5c898ee2be04be615b0919385b2f839f85f3a66d939aa792acf6``

A rebuild inside the release clone
----------------------------------

The first ``make release`` in the clone was started at 03:11 and stopped after 11 minutes,
because a picture target (``make -B chip-picture chip-routed-image core-routed-image``), run in the
same clone while it ran, rebuilt both levels from synthesis to the filled GDS. The rebuilt layouts
were then compared with the signed-off views: ``make views`` was run again into a fresh folder,
and every LEF, Liberty, netlist and SDC of both levels had the SHA-256 of the manifest above, every
SPEF differed only in its DATE line, and each GDS, with the dates of its library and structure
records set to zero, hashed the same as the signed-off one. The signed-off views were put back,
and ``make release`` was run again from the start on this build. Its first step,
``make views-manifest``, found the rebuilt layouts newer than the views and wrote the views again
before hashing them, so the table above gives the views as written then: their LEF, Liberty,
netlists and SDC have the checksums of the views of the ``make signoff`` run, and their SPEF and
GDS differ from those only in the date stamps named above (each GDS, with those dates set to zero,
hashes the same). The release bars therefore ran on layouts and views equal to those of the
``make signoff`` run except for date stamps. The pictures that the
target drew were not committed; those in doc/img come from make_signoff_2, whose figures this run
repeats.

Not run
-------

- The kit's extra DRC decks on crx_core (``[decks] extra_rules = false``): two of them ran over an
  hour unfinished on crx_core (runs/core_signoff_1.rst). The sign-off command allows this only over
  10,000 cells, and notes it at the release. crx_chip ran them.
- The lock comparison: the clone has no lock beside it, so the sign-off command reports it as not
  applicable. The limits that the lock holds are copied in signoff/ and were applied.
- The bench's gate-level runs start from the sign-off command's own seeds only.
- No silicon result exists; every figure is from analysis or simulation.

Bench runs and mutants
----------------------

The bench has twelve runs: a clean ``make signoff`` of 8394038, started before this one, failed the
sign-off design check on the fourteen runs of that commit (at most twelve), and c7daedf joins the
three newest into the run lane_stops. In the draws of this run lane_stops catches crx_core's control
mutant 103 and crx_chip's 6 and control 91, 98 and 99. crx_core's control 107 and crx_chip's control
92 survive: the cases were written against hand-applied changes that differ from the drawn ones
(runs/mutant_survivors.rst, section The draws after lane_stops).

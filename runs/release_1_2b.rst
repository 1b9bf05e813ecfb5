Release 1.2b: both levels laid out and judged again after the root gate reset change
====================================================================================

Release 1.2 (runs/release_1_2.rst) left crx_chip unsigned: 9 of its 24 gate-level runs of the
synthesized netlist failed from the start values of seed1. This record gives the cause, the change
and the two runs that laid out the changed sources and ran the sign-off command on them. Release
1.2b is commit 6bc9c23.

Cause
-----

At crx_chip the sign-off command simulates crx_core as its RTL, in Verilator, with every register
started from random values. crx_core's five root clock gates were closed during reset, since their
enable registers reset to 0. A core reset that is low from the start gives the flops behind a
closed gate no edge of their reset and no clock edge, so they keep their start values until capture
is enabled. The arbiter's counter increments are among them, and the register file, which runs on
the free clock, added them to its event counters in every cycle. In silicon the reset acts on its
level and the fault does not exist. Which runs fail depends only on the start values: the same
netlist passed from seeds 2 and 3, and the final netlist passed from all four starts.

The chip bench reproduces it on the RTL alone. Built with random start values (Verilator
``--x-initial unique``, run with ``+verilator+rand+reset+2``), the spi run failed from seeds 3, 7
and 14 of 16. Rebuilt from the command's own files for release_1_2's synthesized netlist, spi
failed from seed 1 with 41 errors (register 0x0a read 0x6d38 after reset) and idle with 2.

Change
------

The root gate enable registers reset to 1, as the lanes' gate enables already did (c3c1068). The
gates pass clock edges while the core reset is held, and close on the first edge after it, so
every flop behind them sees its reset with a clock. Synthesis stores an enable that resets to 1 as
its complement, so an inverter now stands between each enable register and its gate. The tree step
of crx_core's flow, which moves each enable register beside its gate, found the inverter instead
of the register and stopped; it now follows buffers and inverters back to the register and moves
both (bd4026a).

``make powerup`` (c4ef10e, in make ci) runs idle and spi from 16 random start states each.

================================== ======================= =======================
check                              before (d283e56)        after (c4ef10e)
================================== ======================= =======================
make powerup, 32 runs              6 fail (idle and spi    32 pass
                                   from seeds 3, 7, 14)
release_1_2's synthesized netlist, spi: 41 errors,         spi, idle: pass from
RTL of crx_core, seed 1            idle: 2 errors          seeds 1 to 3
chip bench, 12 runs                pass                    pass
================================== ======================= =======================

The ring run gained age trials for chip mutant 1 (feadc8d, runs/mutant_survivors.rst), and the
views and pictures were written again from the new layouts (1ed45cc).

Runs
----

Both runs were ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone, with build/ a link to an
empty folder, an empty HOME and 8 threads for each sign-off.

release_1_2a, on 1ed45cc, took 62 min 37 s: 21 of 22 steps passed. crx_core: SIGNOFF PASS. crx_chip
failed only because its pending list still named crx_chip:gatesim, under which nothing failed::

    fail pending/*: nothing fails under the pending row crx_chip:gatesim: remove the row

Its gatesim check ran all 96 gate-level runs (12 runs from three random starts and from all ones,
on the synthesized and the final netlist) and every one passed. crx_core's global route ended with
no overflow, so 6bc9c23 takes both rows off the pending list and changes nothing else.

release_1_2b, on 6bc9c23:

release_1_2b, on 6bc9c23, took 69 min 18 s: 22 of 22 steps passed. The layouts are those of the
working tree that wrote the committed views: crx_core's and crx_chip's final DEF have the same
SHA-256 in both.

========================== ======= ==========================================================
step                       time    result
========================== ======= ==========================================================
core-gds to views          12 min  every step passed
signoff-core               24 min  SIGNOFF PASS crx_core: 28 passed; not applicable: lock,
                                   frozen, levels, goals, faults, record (--record)
signoff-chip               31 min  SIGNOFF OPEN crx_chip: 29 passed; open: routing (tool
                                   row); not applicable: lock, frozen, faults, record
own checks                 3 min   13 passed (flat-timing to core-crossings)
========================== ======= ==========================================================

crx_chip's gatesim check passed all 96 runs, and its mutants check caught 29 of 30 and 18 of 20.
The figures of release_1_2a and release_1_2b are equal.

Figures
-------

================================================= ====================== ======================
figure                                            release_1_2              release_1_2b
================================================= ====================== ======================
crx_core setup and hold (sign-off)                +0.263 ns, +0.082 ns   +0.333 ns, +0.100 ns
crx_chip setup and hold (sign-off)                +1.287 ns, +0.015 ns   +1.433 ns, +0.089 ns
flat setup and hold, func                         +0.725 ns, +0.043 ns   +0.568 ns, +0.086 ns
flat core tree at slow                            3.474 ns, skew 0.362   3.391 ns, skew 0.353
crx_core's own tree at slow                       1.659 ns, skew 0.345   1.864 ns, skew 0.286
idle over full-load standard-cell power           9.8%                   9.1% (5.277 against
                                                                         57.788 mW)
flat utilization                                  53.02%                 53.27%
cells after synthesis, crx_core and crx_chip      38,416 and 2,915       38,386 and 2,908
replay speed (bench, workload run)                2.00                   2.00
crx_core global route overflow                    2 tracks               none
crx_chip gate-level runs                          9 of 24 failed         96 of 96 pass
================================================= ====================== ======================

The exit-criteria figures are in doc/exit_figures.rst, written by ``make exit-figures`` from this
run's reports.

Open and not run
----------------

- crx_chip's routing check still fails its top_layer item on the 54 signal ports, which stand on
  the bond pads' TopMetal2. It stays in signoff/pending as a tool row, and
  flow/check_signal_layers.py finds no routed net above Metal5.
- Mutant survivors: crx_core's 3 and 18 and crx_chip's 5, 93 and 95, argued in
  runs/mutant_survivors.rst to change no output. No proof was run for them.
- The kit's extra rule decks were left out on crx_core, as the command does at over 10,000 cells.

Release bars
------------

``make release`` ran in the same clone after make signoff, in 46 min: the views' manifest, then
the sign-off command with ``--release`` on each level, each into a folder of its own.

========================== ======= ==========================================================
step                       time    result
========================== ======= ==========================================================
views-manifest             1 s     the table in `Hand-off views`_
release-core               20 min  SIGNOFF PASS crx_core with --release
release-chip               26 min  SIGNOFF FAIL crx_chip: 30 passed, record 21 of 21; failed
                                   only on routing, the tool row, which the bars do not allow
                                   to stay open
========================== ======= ==========================================================

::

    fail top_layer: 54 nets above Metal5: adc_clk0 on TopMetal2 at 105.000 790.000 um,
      adc_clk1 on TopMetal2 at 105.000 1725.000 um, ... and 49 more

Hand-off views
--------------

``make views-manifest`` (flow/views/manifest.py) wrote the table below from build/views of the
clone of release_1_2b. The GDS, netlists and SPEF are not committed; LEF, Liberty and SDC are in
views/, and the sign-off command's rebuilt check compared them with these at both levels.

.. table written by flow/views/manifest.py from build/views of commit 6bc9c23 (make views-manifest)

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 12 22 12 54

   * - level
     - view
     - bytes
     - SHA-256
   * - crx_core
     - crx_core.gds
     - 74688058
     - ``85db502c214ce7c234d72395b1371ce0ffebc51a70d25c444f866bba6e5f06c4``
   * - crx_core
     - crx_core.lef
     - 97117
     - ``2a0295fc059eb50cd354dd42af70a82750f6e60c82217011494350acff3e6c06``
   * - crx_core
     - crx_core.pg.v
     - 7890505
     - ``7565101bc6dff45ecd727f8ae274dc719bd6f5b58a0239b65b6be07e0937c671``
   * - crx_core
     - crx_core.v
     - 6379853
     - ``74cdaecb6493ac5b6e4479ba28252be5965e293d88abae2ba37803212a7cd490``
   * - crx_core
     - crx_core_fast.lib
     - 445497
     - ``ed4b6a3de09d091933fb5faafbc56dde55d8e5876caf6092a0c716f87fa20a5e``
   * - crx_core
     - crx_core_fast.spef
     - 55369262
     - ``3b05e3415e8b0fe1d73a04fb5c253b97977e950d6af690ade15ebebaf2fa9d37``
   * - crx_core
     - crx_core_func.sdc
     - 57867
     - ``24eb209043399c4868b17e73d41b4b123b638813762a5b68b37226610c303ae9``
   * - crx_core
     - crx_core_shift.sdc
     - 58004
     - ``5480ca9b1ce2d07b2a86cc78dd19548864686f308f680bbe15716a4857d2158a``
   * - crx_core
     - crx_core_slow.lib
     - 444854
     - ``b8a5c579120fbe7aab9d78832481a0837dd5b6046da56b665361cf1a122e5ec6``
   * - crx_core
     - crx_core_slow.spef
     - 55369262
     - ``17c6ac82984474fecdc90f1413ce5f20c567f0202706606af1f40a1f3b67b8cb``
   * - crx_core
     - crx_core_typ.lib
     - 445068
     - ``e3f9b67595cb6f294348852e878ff7afe4b4eba0ca3215c5777bc884a4a97653``
   * - crx_core
     - crx_core_typ.spef
     - 55369259
     - ``7b24956bce863a042b408b6f7538adbc683b5b2d92eb73973a88674e533c5c07``
   * - crx_chip
     - crx_chip.gds
     - 142315646
     - ``f8ee8a3ac8834bcf4b9ddbc07a32acbb7ce2b895f9638c098788da7d312130d1``
   * - crx_chip
     - crx_chip.lef
     - 16474
     - ``8fed0287a409a763cb3fc5ddfeb57db80b6c10f867976ad1f091c88ed5fc4653``
   * - crx_chip
     - crx_chip.pg.v
     - 749154
     - ``e3612ff38b117aa557950c104d08356a3e69c811ccab88a80b518596634b49c7``
   * - crx_chip
     - crx_chip.v
     - 612850
     - ``302aefd88529481ecd1114c1c6440f1b05f30f04d82fa9c193df2403861888dc``
   * - crx_chip
     - crx_chip_fast.lib
     - 210270
     - ``10efd5d68bcf543cfa3c996dd0b0d9107218d5db90ff3a1003f4e5e93ae235ec``
   * - crx_chip
     - crx_chip_fast.spef
     - 4824827
     - ``e3e837c6f1db9455a5197da0ccaac658353885a41788ee0a9f1d0e268d47fe3e``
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
     - 210819
     - ``ce01eca59321db5f3fa92befaa4a550050c8f131931eaa89223ab28d0ab46d5e``
   * - crx_chip
     - crx_chip_slow.spef
     - 4824827
     - ``0b348d45eb410ebb5b5cd293cebfd4dd51ce56da1bbead06eee4e5ae9e8ec7c3``
   * - crx_chip
     - crx_chip_typ.lib
     - 209729
     - ``1e3734d624fb6cb9042c03faf4b577333601cb6adbeaf894f908e54c8f8d2c98``
   * - crx_chip
     - crx_chip_typ.spef
     - 4824824
     - ``5a3472a9e7d5b48fea4abeae39bc5603a6c528136982e30b0b101df21667907f``

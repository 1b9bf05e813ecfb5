Release 1.1: build, sign-off and release bars of the bin mask ECO
=================================================================

Release 1.1 is commit a96ef84. It adds the bin mask (Euporie-CRX Specification, sections Bin
mask and Functional ECO of revision 1.1) to release 1.0 as a functional ECO of crx_core. Two runs
from fresh clones, each with build/ a link to an empty folder and an empty HOME, and 8 threads
for each sign-off, make its record:

- release_1_1b, the release run, on one commit, a96ef84: ``make eco``, then the project's checks
  of ``make eco-signoff`` (all its steps but the two that run the sign-off command), then
  ``make eco-release`` (the views' sizes and checksums, then the sign-off command with
  ``--release`` on each ECO configuration, which runs every check and the release bars), then
  release 1.0's ``make signoff``, one after the other (section `Run release_1_1b`_).
- release_1_1, the sign-off run whose figures runs/signoff.csv holds: a clone of 3c5fdf0 through
  ``make eco`` and ``make eco-signoff SIGNOFF_ARGS=--record``, with the kit's extra rule decks on
  crx_core (the sections from `Verdicts`_ to `Figures`_). The commits from 3c5fdf0 to a96ef84
  change the pending list, the stand-in ``make eco-chip-frozen`` and records, and no source,
  flow or sign-off configuration.

The release run did not run the sign-off command without ``--release``: its release runs are
whole sign-offs of the same configurations, and the extra rule decks, which the command leaves
out at a release of over 10,000 cells, ran on crx_core in release_1_1 on a layout that
release_1_1b rebuilt equal (below). crx_core's ECO is signed off and passes the release bars.
crx_chip's ECO is not signed off: at the release bars it failed only on its two tool rows,
routing top_layer and frozen, as release_1_1's sign-off left it open on them.

Run release_1_1b
----------------

============================== ============ =====================================================
step                           duration     result
============================== ============ =====================================================
make eco                       24 min 7 s   release 1.0's layouts, the patched sources, the ECO
                                            stage, release 1.1's crx_chip and the views of both
                                            levels
project checks of eco-signoff  10 min 0 s   16 passed, 0 failed (eco-core-equivalence to
                                            eco-chip-frozen, as listed in `make eco-signoff`_)
eco-views-manifest             3 s          the table in `Hand-off views`_
eco-release-core               39 min 14 s  SIGNOFF PASS crx_core_eco: 30 passed; not applicable:
                                            lock (no lock in a clone), levels, goals, faults
eco-release-chip               56 min 24 s  SIGNOFF FAIL crx_chip_eco (not signed off): 30
                                            passed; failed: frozen, routing; not applicable:
                                            lock, faults
make signoff (release 1.0)     106 min 0 s  22 passed, 0 failed: SIGNOFF PASS crx_core (29 passed),
                                            SIGNOFF OPEN crx_chip (30 passed, open only on routing,
                                            its tool row), every project check passed
============================== ============ =====================================================

The record check passed at both levels (20 and 21 items): every main figure of the release runs
lies within 2% of the rows of release_1_1 in runs/signoff.csv. The project checks gave release
1.1's figures of the table in `Figures`_ to the last digit: equivalence EQUIVALENT, core tree
1.789 and 0.288 ns at slow, flat setup +0.441 ns and hold +0.049 ns in func and shift, idle power
8.997% (5.181 against 57.588 mW), ADC, host and SPI figures as release 1.0, chains of 1659, 1658,
1658 and 1658 flops in crx_core and five in crx_chip shifted without a wrong bit, xcheck on RTL
and netlists, utilization 53.08%, 24 views read back, pad order, 286 crossing nets, and the
chip's layout equal to release 1.0's byte for byte.

The layouts equal release_1_1's. crx_core's ECO'd DEF, netlist and slow parasitics and release
1.0's crx_core DEF have the same SHA-256 in both clones, and so has release 1.1's chip DEF; the
GDS files differ only in their records of creation time (BGNLIB and BGNSTR: with those left out
both levels' GDS views hash the same), and the SPEF views only in their ``*DATE`` line. The ECO
cells' picture was drawn again with no pixel changed (ImageMagick's compare counts 0), though
its PNG bytes differ.

Release bar excerpts, crx_core_eco (``signoff run signoff/crx_core_eco.toml -j 8 --release``)::

   SIGNOFF PASS crx_core_eco: 30 passed; not applicable: lock, levels, goals, faults
   frozen pass 5 of 5 items: cells_added 706, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 1017
   slack pass 42 of 42 items: setup 0.389339 ns (func, slow), hold 0.08814 ns (func and shift, fast)
   drc pass 3 of 3 items; note: the kit's extra rules were not run: this is a release of over 10,000 cells
   ir pass 2 of 2 items: 0.0502% (0.603 mV); power 66.72 mW
   mutants pass: 93.3% of all (28 of 30), 100% of control (20 of 20); survivors 3 and 18 (all)
   coverage pass: lines 99.85%, branches 99.19%
   record pass 20 of 20 items

Release bar excerpts, crx_chip_eco (``signoff run signoff/crx_chip_eco.toml -j 8 --release``)::

   SIGNOFF FAIL crx_chip_eco (not signed off): 30 passed; failed: frozen, routing; not applicable: lock, faults
   ERROR frozen 0 of 1 items passed: error run: frozen.start is the final layout itself [open: tool: ...]
   FAIL routing 5 of 6 items passed: fail top_layer: 54 nets above Metal5: adc_clk0 on TopMetal2 at 105.000 790.000 um, ... [open: tool: ...]
   slack pass 45 of 45 items: setup 1.494986 ns (slow), hold 0.02003 ns (fast)
   drc pass 3 of 3 items, 3379 s; lvs pass 24 of 24; ir pass 0.542% (6.51 mV); power 86.71 mW
   mutants pass: 96.7% of all (29 of 30), 90% of control (18 of 20); survivors 5, 92 and 94
   levels pass 1 of 1; goals pass 2 of 2 (bench_replay_speed 2.05, die_area_um2 6.3504e+06)
   record pass 21 of 21 items

Both tool rows were tried again with the sign-off command's version 1.6d before the run, by
``--only frozen`` and ``--only routing`` on release_1_1's clone, and again at the release bars:
unchanged. A start database in the layout tool's format still stops the check's reader (schema
0.139 against 0.129).

Run release_1_1
---------------

The run release_1_1 took a fresh
clone of 3c5fdf0, with build/ a link to an empty folder and an empty HOME, through ``make eco``
and then ``make eco-signoff SIGNOFF_ARGS=--record``, one after the other, at 8 threads for each
sign-off. The release bars were not run in it: they did not fit in that session after the sign-off
of crx_core, whose extra rule decks alone took 2 hours 35 minutes. They ran in release_1_1b.

During the run two commits joined the clone, by a fast-forward after make eco-signoff's
crx_chip step had started on 3c5fdf0: 9cd63ca adds the pending row crx_chip_eco:frozen and the
stand-in check ``make eco-chip-frozen`` (below). The crx_chip sign-off recorded here is the second
one, on 9cd63ca, started by hand (``make eco-signoff-chip SIGNOFF_ARGS=--record``) after the first
was stopped; every other step ran on 3c5fdf0, and the changes of 9cd63ca touch neither the flow
nor the layouts nor the configuration that crx_core's sign-off read.

Verdicts
--------

=============== ===============================================================================
level           make eco-signoff
=============== ===============================================================================
crx_core_eco    SIGNOFF PASS, 29 passed; not applicable: lock (no lock in a clone), levels,
                goals, faults, record (written by --record)
crx_chip_eco    SIGNOFF OPEN, 29 passed; open: frozen and routing (top_layer), both tool
                rows in signoff/pending; not applicable: lock, faults, record
=============== ===============================================================================

Durations
---------

=============================== ============ ================================================
step                            duration     note
=============================== ============ ================================================
make eco                        24 min 56 s  release 1.0's crx_core and crx_chip from the
                                             sources, the patched sources, the ECO stage, the
                                             ECO'd block's views, release 1.1's crx_chip
                                             (merge and fill) and the views of both levels
eco-core-equivalence            2 min 16 s   EQUIVALENT against release 1.1's RTL from reset
eco-core-clocks                 25 s
eco-signoff-core                2 h 36 min   ``signoff run signoff/crx_core_eco.toml -j 8
                                             --record``; its drc check 2 h 35 min (the extra
                                             rule decks, two of them about two hours each)
eco-signoff-chip, first         17 min       stopped: frozen stopped with an error (below)
eco-signoff-chip                49 min 22 s  ``signoff run signoff/crx_chip_eco.toml -j 8
                                             --record``, on 9cd63ca
project checks                  about 7 min  eco-flat-timing to eco-core-crossings, and
                                             eco-chip-frozen
=============================== ============ ================================================

make eco-signoff
----------------

=========================== ====== ===============================================================
step                        result figure
=========================== ====== ===============================================================
eco-core-equivalence        pass   the ECO'd routed netlist equal to release 1.1's RTL from reset
eco-core-clocks             pass   insertion 1.789 ns, skew 0.288 ns at slow (budgets 2.0, 0.35)
eco-signoff-core            pass   SIGNOFF PASS crx_core_eco: 29 passed
eco-signoff-chip            open   SIGNOFF OPEN crx_chip_eco: 29 passed, open only on the tool rows
                                   frozen and routing (second run, on 9cd63ca; the step in the
                                   eco-signoff list is the stopped first run)
eco-flat-timing             pass   func setup +0.441 ns slow, hold +0.049 ns fast; shift hold
                                   +0.049 ns fast; core tree 3.375 ns and 0.390 ns at slow
eco-power                   pass   idle standard-cell power 9.0% of full load (5.181 against
                                   57.588 mW at typical)
eco-chip-clocks             pass   every ADC, host and core-insertion figure met at both corners
eco-chip-spi-timing         pass   SPI capture setup 3.230 ns, hold 0.582 ns at slow; 4.163 and
                                   0.205 ns at fast
eco-chip-signal-layers      pass   no routed net of crx_chip above Metal5; the check's own test
                                   rejects a wire on TopMetal1 and an unknown via
eco-scan-sim                pass   crx_core: 4 chains of 1659, 1658, 1658, 1658 flops, no wrong bit
eco-scan-sim-chip           pass   crx_chip: 5 chains (1659, 1658, 1658, 1995, 625), no wrong bit
eco-xcheck, -netlist        pass   no control output unknown after reset; ID reads 0xC0A2
eco-flat-utilization        pass   53.08% against 53%, within 0.5 points; chains balanced
eco-views-check             pass   every view of both levels of release 1.1 read back (24)
eco-pad-order-check         pass   72 pads as the interface gives them and as routed
eco-core-crossings          pass   286 nets across the stacked ring rows (release 1.0: 285)
eco-chip-frozen             pass   run by hand after the steps, on 9cd63ca: release 1.1's chip
                                   DEF, database, netlist, constraints and parasitics equal
                                   release 1.0's; a DEF with one cell moved is found
=========================== ====== ===============================================================

Sign-off excerpts
-----------------

crx_core_eco::

   SIGNOFF PASS crx_core_eco: 29 passed; not applicable: lock, levels, goals, faults, record
   frozen pass 5 of 5 items (ports, pins, pin_order, outline, placement against release 1.0's final DEF)
     figures: cells_added 706, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 1017
   slack setup 0.389339 ns (func, slow), hold 0.08814 ns (func, fast); shift hold 0.08814 ns
   drc pass 3 of 3 items passed, 9287 s (with the extra rules: extra_rules = true)
   lvs pass 12 of 12 items; routing pass 6 of 6 items; antenna pass; grid pass 7 of 7
   ir pass 2 of 2 items: 0.0502% (0.603 mV); power 66.72 mW on the workload run
   equiv pass 6 of 6 (against build/eco/core/synth/crx_core.v, the resynthesized patched RTL)
   rtl pass 7 of 7; note: not a full proof: 379 of 22751 compare points rest on 20000 random cycles
   mutants pass 2 of 2: 93.3% of all (28 of 30), 100% of control (20 of 20);
     survivors 3 (all) crx_fft16.sv:375 and 18 (all) crx_playback.sv:272, as in run eco_rtl
   coverage pass: lines 99.85%, branches 99.19%

crx_chip_eco::

   SIGNOFF OPEN crx_chip_eco (not signed off): 29 passed; open: frozen, routing; not applicable: lock, faults, record
   frozen: error run: frozen.start is the final layout itself [open: tool: ...] (see below)
   routing top_layer fail 54 nets above Metal5: adc_clk0 on TopMetal2 at 105.000 790.000 um, ... [open: tool: ...]
   slack setup 1.494986 ns (slow), hold 0.02003 ns (fast); timed by the ECO'd crx_core's views
   structure: crx_core passed in build/signoff/crx_core_eco/report.json; levels pass 1 of 1
   drc pass 3 of 3 items, 2958 s; note: the extra rules were run (4,493 cells)
   lvs pass 24 of 24 items; ir pass 0.542% (6.51 mV); power 86.71 mW
   mutants pass: 96.7% of all (29 of 30), 90% of control (18 of 20); survivors 5 (all)
     crx_pkg.sv:59, 92 (control) crx_replay.sv:150, 94 (control) crx_spi.sv:167, as in run eco_rtl
   coverage pass: lines 99.87%, branches 99.10%; goals pass: bench_replay_speed 2.05, die_area_um2 6.3504e+06

The sign-off command counts 1,017 nets routed again where the ECO stage counts 842: the stage
counts the nets whose wires it destroyed and routed again, and the command every net whose wiring
differs from the start's, which includes nets that only gained or lost a pin where a new cell
stands beside them.

crx_chip_eco's frozen check
---------------------------

The first crx_chip sign-off stopped frozen with ``error run: frozen.start is the final layout
itself``: release 1.1's crx_chip is release 1.0's routed chip unchanged, so its DEF is a copy of
the start. Release 1.0's final database as the start stopped the check's reader instead
(``incompatible database schema revision 0.139 > 0.129``). The check cannot compare a layout
that an ECO leaves unchanged, so the item is the tool row crx_chip_eco:frozen in signoff/pending,
and ``make eco-chip-frozen`` stands in: release 1.1's chip DEF and final database, netlist,
constraints and parasitics equal release 1.0's byte for byte, and the check finds a DEF with one
cell moved by one site. The chip's GDS does differ from release 1.0's, inside crx_core only:
the merge takes the ECO'd block's GDS.

Figures
-------

Figures of release 1.1 against release 1.0 (run release_1_0). Layout figures are at the slow
corner with 5% OCV, hold at the fast corner.

=========================================== ============================ ===========================
figure                                      release_1_0                  release_1_1
=========================================== ============================ ===========================
crx_core setup at slow, hold at fast        +0.389 ns, +0.089 ns         +0.389 ns, +0.088 ns
crx_chip setup at slow, hold at fast        +1.495 ns, +0.020 ns         +1.495 ns, +0.020 ns
flat setup at slow, hold at fast            +0.442 ns, +0.049 ns         +0.441 ns, +0.049 ns
flat core tree insertion and skew, slow     3.375 ns, 0.393 ns           3.375 ns, 0.390 ns
crx_core's own tree, slow                   1.787 ns, 0.289 ns           1.789 ns, 0.288 ns
ADC capture slack, worst lane and edge      setup 1.507, hold 1.017 ns   setup 1.507, hold 1.017 ns
ADC data spread per lane                    0.691 to 0.700 ns (slow)     0.691 to 0.700 ns (slow)
host port output delay spread               0.808 ns slow, 0.520 fast    0.808 ns slow, 0.520 fast
SPI capture slack                           setup 3.230, hold 0.205 ns   setup 3.230, hold 0.205 ns
flat utilization                            52.77%                       53.08%
die                                         6.3504e6 um2                 6.3504e6 um2
IR drop, crx_core and crx_chip              0.051%, 0.544%               0.050%, 0.542%
power, crx_core and crx_chip (sign-off)     66.89, 86.96 mW              66.72 mW, 86.71 mW
idle over full-load standard-cell power     8.6% (4.91 against 57.25)    9.0% (5.181 against 57.588)
scan chains of crx_core                     1641 1642 1641 1642          1659 1658 1658 1658
mutants, crx_core's draw                    28 of 30, 17 of 20           28 of 30, 20 of 20
mutants, crx_chip's draw                    28 of 30, 18 of 20           29 of 30, 18 of 20
coverage, crx_core (lines/branches)         99.8/99.2%                   99.85/99.19%
synthesis, crx_core                         36,888 cells                 38,201 cells (patched RTL)
=========================================== ============================ ===========================

The ECO moves the flat figures little: the new logic sits on the register file's and the
arbiter's paths, which release 1.0's worst paths do not cross, and the stage repaired the new
paths to 0.3 ns of setup slack.

Release 1.0
-----------

In release_1_1b, after the release bars, release 1.0's ``make signoff`` ran in the same clone of
a96ef84 on the release 1.0 layouts that make eco had built (106 minutes, its chip fill and views
included). It gave release 1.0's verdicts and figures (run release_1_0): crx_core SIGNOFF PASS,
29 passed, setup +0.389 ns and hold +0.089 ns, IR 0.051%, power 66.89 mW; crx_chip SIGNOFF OPEN,
30 passed, open only on its routing tool row, setup +1.495 ns and hold +0.020 ns, IR 0.544%,
power 86.96 mW; both record checks passed against release 1.0's rows of runs/signoff.csv; the
project checks all passed (flat setup +0.442 ns and hold +0.049 ns, idle power 8.6%, committed
views rebuilt equal, every chain shifted). ``make release`` of release 1.0 was not run again.

In release_1_1, ``make views`` built release 1.0's views in that clone and ``signoff run
signoff/crx_LEVEL.toml --only lock,rebuilt`` passed at both levels (6 of 6 items each).

Hand-off views
--------------

``make eco-views-manifest`` (flow/views/manifest.py) wrote the table below from build/eco/views of
the clone of release_1_1b, at a96ef84. The GDS, netlists and SPEF are not committed; LEF, Liberty
and SDC are in views/eco, and the sign-off command's rebuilt check compared them with these at
both levels at the release bars (6 of 6 items each). Against the table of release_1_1 (on
9cd63ca) only the GDS and SPEF checksums differ, by their creation dates: the GDS files hash the
same with their BGNLIB and BGNSTR records left out, and the SPEF files differ only in their
``*DATE`` line.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 12 22 12 54

   * - level
     - view
     - bytes
     - SHA-256
   * - crx_core
     - crx_core.gds
     - 74242604
     - ``24abed5cd866459bcf099241b56a8f969a3c2c2f2cdafe2f15fadd9ca0bd9cda``
   * - crx_core
     - crx_core.lef
     - 99693
     - ``a96a3dff5e0ce0e85b388144ba4d1a99eca2ced1bf6dbed3698671a5870ccc7f``
   * - crx_core
     - crx_core.pg.v
     - 7734172
     - ``f83bc1cf4be1c190e3252fc7a8502e18de3f8527805b228554f23997f14887d2``
   * - crx_core
     - crx_core.v
     - 6269180
     - ``7f04d584bd9a88d0587ae61ba0926f0020e234c054d604167f2bda1618d83fc5``
   * - crx_core
     - crx_core_fast.lib
     - 444839
     - ``7459d51022a4a746062ffd992e1a6f8354f0b420e318c0db3b688cab2e745c7b``
   * - crx_core
     - crx_core_fast.spef
     - 55320241
     - ``536d181402afd4ba6a85a155450f3e9ecfea89a57e41f6792e56af570bb7eec3``
   * - crx_core
     - crx_core_func.sdc
     - 57613
     - ``eef3e2d07c571777ba08d9ee99948e4db9c7f40dbee97489d5a1872eeaf1f8ff``
   * - crx_core
     - crx_core_shift.sdc
     - 57750
     - ``3fd8802e6d9610854a9e6cab676de24ae6290b14b8277a63fcb6e4fc9f247722``
   * - crx_core
     - crx_core_slow.lib
     - 443597
     - ``24f4621da97112e7296858cc998801de75ae80eddbcf79e954e7fc9fe82004cc``
   * - crx_core
     - crx_core_slow.spef
     - 55320241
     - ``44f38c2ff27ae09cb34d2175670a04f404d9af1d80652114735f8e80074aa4f1``
   * - crx_core
     - crx_core_typ.lib
     - 445049
     - ``1740d77d31c992bfadfc48f709a62ebf89e5757c0eba000c1bcba38f8008b362``
   * - crx_core
     - crx_core_typ.spef
     - 55320238
     - ``db655bdfb00a341ccd844008ec1597f9a42928173b3e638aa3ced1ff99b81a97``
   * - crx_chip
     - crx_chip.gds
     - 141663026
     - ``3f119e50f9a14b5b0a3df7a72cf36f71a237a38aaceed462d38ef7e38f4aca8e``
   * - crx_chip
     - crx_chip.lef
     - 16478
     - ``1aa4456b3ab22821e3c9f8da9509ef8b4a3e41a1998186b306bc7211f8024d5e``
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
     - 209972
     - ``4de3a15dd8802f028d516ecc59fad7de811639c7a67ab3b9d6d44becbdbcd0d9``
   * - crx_chip
     - crx_chip_fast.spef
     - 4837788
     - ``65372e67880a69a8d66ed5914d4375e0f27ced7e58fc9bdd0e2a9dfed23b656d``
   * - crx_chip
     - crx_chip_func.sdc
     - 27199
     - ``8a483237ff0fee224acbf94950368aa45dc1d93ae3ac21c8bb87e109798961dc``
   * - crx_chip
     - crx_chip_shift.sdc
     - 13831
     - ``c34da2efed6d3c6320f73c8d6acd2f4b0f7907baa0bae280fcbcbcdfee7309da``
   * - crx_chip
     - crx_chip_slow.lib
     - 210573
     - ``f6593ff489413a4a94c5e1a5489878037cdcfeb36a3d7932f6fae86d998d6d20``
   * - crx_chip
     - crx_chip_slow.spef
     - 4837788
     - ``7724e09d61f3fbd461dbda900f2a1067bc84e785ea90c3ca534b37ee1c5c7182``
   * - crx_chip
     - crx_chip_typ.lib
     - 209452
     - ``3ca5621bf34f0e501b951b07c5f4218fe878f75231ec4250cd481888002703ee``
   * - crx_chip
     - crx_chip_typ.spef
     - 4837785
     - ``c7aa42cc442ec8e811dbc25fcec9c3008420289e609bfd0b3126ba0c03f46591``

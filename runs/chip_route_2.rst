crx_chip on the routed core's views, timed with its wires
=========================================================

The chip had been built on crx_core views taken from the placed core, whose clock is ideal inside
the block. Flat timing over both routed levels then found hold misses at 56 to 66 endpoints, all on
paths from the chip's boundary registers into crx_core, and the core tree at 4.32 ns insertion and
1.64 ns skew at the slow corner. The chip's tree reached its own registers and the block's clock pin
together at about 2.7 ns, while the block's registers take their clock up to 1.7 ns after that pin.

Separately, the chip's own figures (chip-clocks, chip-stage-figures) were timed without any wire:
the router's extraction reaches timing only through write_spef and read_spef, and the figure
sessions did neither (LPN-0014 in their logs).

Fix
---

- chip-views copies crx_core.lef and crx_core_{slow,typ,fast}.lib from the core flow's views of its
  routed database (build/core/views, written by core-views), and fails if the slow view has no
  max_clock_tree_path. The views give the block's tree as 0.42 to 1.73 ns at the slow corner and
  0.20 to 0.78 ns at the fast one. The tree builder balances against that path, so it now delivers
  the block's pin at 1.24 ns (slow) and the chip's own core_clk registers at 2.97 to 3.11 ns. With a
  placed database given as CHIP_CORE_DB (as in CI), the views are still written from it.
- The figure sessions extract, write the SPEF and read it back, and fail if any driver is left
  without parasitics. The extraction runs before the libraries are read: with the I/O Liberty
  loaded, the same extraction puts 1.52 pF on the pad pin of every I/O cell (1.62 pF on each of the
  54 pad nets, against 23 fF without), which the cell's Liberty already covers with its own 0.22 pF.
  Every other net came out identical. chip-figures-test shows each check failing: no SPEF, a SPEF
  holding one net (4,356 drivers without parasitics) and the unrouted 4_cts database (3,705 nets
  without metal).
- The core tree figure at chip level now adds the view's shortest and longest clock tree paths
  (interpolated at the pin's slew) to the pin's arrival, so it counts the block's registers as the
  flat run does.
- chip-gds merges crx_core's routed GDS (the core flow's 6_final.gds) in place of an empty cell.

Figures
-------

Chip level, routed and extracted, one session a corner (slow / fast, ns). Before: the 07:58 chip on
the placed core's views, remeasured with its wires. After: this run (host spread after chip_route_3).

=======================================  =====================  =====================  ======
figure                                   before                 after                  target
=======================================  =====================  =====================  ======
ADC insertion lane 0 / 1 / 2, slow       1.91 / 1.96 / 2.22     2.17 / 2.00 / 2.32     3.5
ADC skew lane 0 / 1 / 2, slow            0.090 / 0.099 / 0.052  0.218 / 0.131 / 0.171  0.5
ADC data spread lane 0 / 1 / 2, slow     0.700 / 0.699 / 0.693  0.705 / 0.702 / 0.694  0.8
core registers of the chip, slow         2.68 to 2.89           2.97 to 3.11
crx_core clock pin, slow                 2.89                   1.25
=======================================  =====================  =====================  ======

Without the wires the old figures had read 1.67 to 1.82 ns ADC insertion, 0.676 ns spread, 0.499 ns
host spread and 2.086 ns at the chip's core_clk registers.

Flat timing (make flat-timing: crx_core 6_final of 10:01, crx_chip 6_final of 10:18)::

   FIGURE func  slow  hold_wns              0.075  >= 0.000  pass
   FIGURE func  fast  hold_wns              0.027  >= 0.000  pass
   FIGURE shift slow  hold_wns              0.075  >= 0.000  pass
   FIGURE shift fast  hold_wns              0.027  >= 0.000  pass
   FIGURE func  slow  core_insertion        3.109  <= 3.500  pass
   FIGURE func  slow  core_skew               inf  <= 0.700  FAIL

===========================  ================  ===============  ===============  ======
flat figure                  before, slow      after, slow      after, fast      target
===========================  ================  ===============  ===============  ======
hold WNS func / shift        -0.424 / -0.822   0.075 / 0.075    0.027 / 0.027    0
hold endpoints failing       56 / 60           0 / 0            0 / 0            0
setup WNS func               0.652             0.760            1.807            0
core tree insertion          4.319             3.109            1.367            3.5
core tree skew, every pin    1.635             1.377            0.614            0.7
skew without 5 enable regs                     0.406            0.204            0.7
===========================  ================  ===============  ===============  ======

The sign-off command's timing groups on the final DEF (a scratch copy of the chip's configuration
that names the platform's I/O and bond pad views and crx_core's routed GDS; run after
chip_route_3)::

   PASS  slack        48 of 48 items passed, 28 s
   PASS  electrical   19 of 19 items passed, 28 s
   PASS  clocks       31 of 31 items passed, 45 s
   figures: period_ns=7.352 setup_slack_ns=1.5818 hold_slack_ns=0.10794

The pulse-width failure at u_core/core_clk that the placed views asked for (55 to 60 ns) is gone.

Merged layout and fill
----------------------

chip-gds now merges crx_core's routed GDS (119.7 MB, crx_core with 713,319 instances). The kit's
filler.py (chip-fill, metal only) took about six minutes on it. Densities were read by a scratch
script with the kit's limits (global, and 800 um windows at 400 um steps), not by the kit's deck,
whose density run took over a minute a rule here and was stopped:

=============  ============  ============  =========================  ============
layer          merged        filled        filled, 800 um windows     limits
=============  ============  ============  =========================  ============
Metal1         28.6%         41.3%         28.9 to 46.6%              35 to 60
Metal2         17.3%         35.5%         19.4 to 43.9%, 9 below 25  35 to 60
Metal3         34.8%         42.7%         20.7 to 53.4%, 8 below 25  35 to 60
Metal4         34.2%         43.3%         20.3 to 55.0%, 7 below 25  35 to 60
Metal5         30.9%         40.5%         16.8 to 50.2%, 9 below 25  35 to 60
TopMetal1      36.9%         49.0%         35.4 to 56.7%              25 to 70
TopMetal2      31.5%         40.5%         27.3 to 47.4%              25 to 70
Activ          31.2%         31.2%         29.9 to 36.5%              35 to 55
GatPoly        10.4%         10.4%         6.5 to 18.2%               15
=============  ============  ============  =========================  ============

Windows of the metals must hold 25 to 75%, those of Activ 25 to 65%.
Global metal density now passes. Activ and GatPoly are not filled (the generator's step for them
was left out), and Metal2 to Metal5 keep windows under 25%.

Not met or not checked
----------------------

- The flat skew fails at the slow corner on five registers of crx_core alone: gate_enable[0..4],
  the root-gate enable registers, which sit on the ungated trunk by design and take their clock at
  1.73 to 2.05 ns, 0.65 to 0.97 ns before every other register of either level (2.70 to 3.11 ns).
  The chip cannot move them apart from the block's other registers.
- flat_timing.tcl reads skew as inf: it counts the twelve A_BIST_CLK and B_BIST_CLK pins of the
  memories, which the new core ties off and which have no arrival. The skew above is from a scratch
  session that leaves them out (build/chip_flow/scratch/flat_tree.tcl).
- One SPEF a level serves both corners, as before.
- Not done: Activ and GatPoly fill, the window density of Metal2 to Metal5, the kit's density deck, DRC
  and LVS of the merged layout.

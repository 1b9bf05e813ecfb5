crx_chip core tree on the 2.52 mm die: the block's latency at a real edge
=========================================================================

The first build of crx_chip on the 2.52 mm die (8a81392 with the SPI slave's RTL change then in
progress in the working folder, crx_core of d3fe977) missed the core tree's
insertion target of 3.5 ns from the pad. ``make chip-clocks`` at slow::

   CORE slow  309 chip registers 3.271 to 3.561, crx_core pin 1.778 (slew 0.046), its registers 2.256 to 3.433
   FIGURE slow  core_insertion                  3.561  <= 3.500  FAIL

make_signoff_1 had 2.835 to 3.033 ns at the chip registers and 1.248 ns at crx_core's clock pin.
The whole tree had moved about 0.5 ns later, the registers nearest the pad included: the register
u_lane1.u_fifo.read_bin[2], 300 um from the core_clk pad, sat behind ten inverters and six buffers
of delay, and crx_core's pin behind a chain of six inv_2 cells.

Diagnosis
---------

The tree builder's own report gave the tree's latency as 1777 to 3889 ps. 3889 ps is the pin's
1777 ps plus 2112 ps, the last entry of crx_core's max_clock_tree_path table, which the block's view
gives against the slew at its clock pin up to 2.5 ns. The built tree drives the pin with 0.046 ns,
at which the table gives 1.63 ns. The builder had taken the block's latency at the table's far end,
and delayed every chip register and the block's pin to meet it. Builds in scratch copies moved the
tree's span but not its cause:

======================================================== ====================== ==============
build (scratch copies, tree stage)                       tree builder's latency after routing
                                                         (ps)                   (slow, ns)
======================================================== ====================== ==============
8a81392                                                  1777 to 3889           3.561
crx_core views of 8dddac1 on the new die                 1698 to 3815
new views on the 2.5 mm die                              1801 to 3829
functional constraints of 8dddac1                        2180 to 4250
core_clk pad moved to the middle of the north side       1952 to 3994           3.657
tree skew bound 0.5 ns in place of 0.25 ns               1777 to 3889           3.561
slew limit of 0.3 ns on core_clk's clock path            1523 to 3478           3.199
======================================================== ====================== ==============

Fix
---

constraints/crx_chip.sdc limits the slew on core_clk's clock path to 0.3 ns (6338bee). The tree
builder then takes the block's latency at that edge or below it, and the tree is no later than the
block needs. No clock pin exceeds the limit; the only slew faults left are the nine host and five
scan output pads into 10 pF, which the sign-off configuration lists.

========================================= ================= ==================
figure                                    8a81392           e64874c
========================================= ================= ==================
chip-clocks core insertion, slow          3.561 ns          2.911 ns
chip-clocks core insertion, fast          1.500 ns          1.276 ns
flat core tree insertion and skew, slow   3.561, 0.351 ns   2.994, 0.384 ns
flat core tree insertion and skew, fast   1.519, 0.130 ns   1.311, 0.178 ns
host port spread, slow and fast           0.618, 0.506 ns   0.824, 0.534 ns
========================================= ================= ==================

The e64874c figures come from ``make chip-clocks`` and ``make flat-timing`` on the build in the
working folder. The sign-off command was not run on these builds; it runs in make signoff.

The limit does not hold the figure on every build
--------------------------------------------------

The ECO stage of 1d16b81 changed crx_core's layout slightly (hold buffers placed without the region),
and the chip rebuilt on the new views came out 0.5 ns later again::

   CORE slow  309 chip registers 3.212 to 3.362, crx_core pin 1.760 (slew 0.118), its registers 2.278 to 3.454
   FIGURE func  slow  core_insertion        3.537  <= 3.500  FAIL

The tree builder's estimate was 1974 to 3885 ps: it still took about 1.9 ns for the block, the
table's value at a slew near 1 ns, although it keeps the pin's real slew at 0.118 ns. Its estimate of
the farthest chip registers sets the target, and the block's pin is delayed to meet it; after
routing the chip registers come out earlier than estimated, and the block's latest registers, at the
pin's arrival plus its real latency, set the insertion. The farthest core_clk registers were the
SPI bridge's and crx_core's register port flops at the south-east corner, 3.25 mm from the core_clk
pad at the north-west. Two scratch builds on the same views moved them nearer:

============================================================ ====================== ==============
build (scratch copies of c4ac9b0)                            tree builder's latency chip-clocks
                                                             (ps)                   core insertion
============================================================ ====================== ==============
c4ac9b0 as built                                             1974 to 3885           3.454 ns
SPI pads at the west end of the south side                   1940 to 3841           3.468 ns
the same, and core_clk in the middle of the north side        1678 to 3661           3.426 ns
============================================================ ====================== ==============

Neither moved the figure by more than 0.04 ns, so neither was adopted.

Second fix
----------

flow/crx_chip/core_pin_balance.tcl runs at the slow corner after the tree (f250f15). It measures the
arrival at crx_core's pin, the chip's latest core_clk register and the view's latency at the pin's
slew, and drives the pin through a buffer beside it from the first earlier net of its own path, of
the same polarity, at which the block's latest register no longer comes after the chip's latest.
The branch left without a load is removed. In a scratch build on the views of 1d16b81::

   [INFO FLW-1033] crx_core pin at 2.055 ns, its latest register at 3.747 ns, the chip's at 3.654 ns
   [INFO FLW-1034] crx_core pin from 2.055 to 1.959 ns (target 1.962 ns), driven by core_pin_clock from an earlier net
   CORE slow  309 chip registers 3.230 to 3.375, crx_core pin 1.543 (slew 0.056), its registers 2.028 to 3.204
   FIGURE slow  core_insertion                  3.375  <= 3.500  pass

The estimates before routing are pessimistic, so the step moves the pin by less than the routed
layout would allow; the chip's own registers now set the insertion. The figures of the final layout
are in its sign-off run record.
crx_chip placement: core size for the lane channels
===================================================

Once the chip's own flops became scan flops and chains 3 and 4 were stitched, the placement in the
1780 um core (side channels of 40 um) no longer met setup. The west channel holds both west lanes, each
with its 16 fixed capture flops, 128 FIFO words and the read multiplexer, and the larger scan flops left
the multiplexer logic no room beside its registers. The read path of a lane FIFO spread over more than a
millimetre::

   3.118    8.286 ^ _2361_/Y (sg13g2_a22oi_1)        0.315 pF
           -4.224   slack (VIOLATED)                   u_lane0.u_fifo.read_data[2]

Setup repair then reached -0.72 ns at best, and detailed placement moved cells by up to 1.85 mm.
Splitting each shared channel between its two units, instead of giving each unit the span of its pads,
was not enough.

Fix
---

The core grew to the top of its range, 1800.00 x 1799.28 um, which widens the west and east channels
to 49.92 um and the south and north ones to 75.60 um. The rings still fit between the core and the pads
(27 um of the 29.9 um gap). Utilisation counted flat over both levels is 51.7% after placement.

=====================  ============  ============
figure                 1780 um core  1800 um core
=====================  ============  ============
worst setup (ns)       -0.724        0.000 (met)
total negative (ns)    -2.777        0.000
core_clk setup (ns)    -0.724        0.482
flat utilisation       52.5%         51.7%
chip cell area (um2)   101,795       112,364
=====================  ============  ============

The hold figure (-0.63 ns, core_clk into host_clk) is the one left before the clock tree, where
host_clk is propagated and core_clk is not. Clock tree, routing and sign-off are not run at this level.

crx_chip global route: logic spread round the block
====================================================

The first global route of the chip overflowed by 192,658 tracks on 87,751 gcell edges and asked for
4.29 m of wire for 6,100 nets, 700 um a net. By the router's estimate 26% of the die asked for more
than detailed routing can fill, up to 6.7 times as much near (2073.6, 432.0) um, and 1,357 nets had to
cross round the block's south-west corner.

Cause
-----

975 nets were longer than 1 mm, most of them two-pin nets of repair buffers. The registers at the
core boundary and all plain logic (synthesis names it _NNNN_) matched no unit region. Global placement
starts them in the middle of the die, inside crx_core's outline, and spread them out to whichever
side of the block was nearest, not to the side of the logic they serve: core_lane_overflow[0] sat in
the north channel, its driver and its core pin in the west, reg_rdata in the north with its core pins
and the SPI bridge in the south. Repair then buffered the long nets, and legalization put some of its
buffers up to 600 um away.

Fix
---

After the unit regions are made, every cell that matches none joins the unit that most of its
neighbours belong to, over nets of a dozen pins or fewer, so that clocks, resets and scan enable do
not count (floorplan.tcl). 1,799 cells joined a unit in two rounds and 30 stay free.

=========================  ============  ============
figure                     names only    neighbours
=========================  ============  ============
placement repair buffers   2,000         789
placement HPWL (m)         2.72          0.40
global route wire (m)      4.29          0.51
overflow (tracks)          192,658       0
=========================  ============  ============

The overflow that remains is 81 tracks on 79 gcell edges over the derated capacity (Metal2 at 0.35 of
its tracks), all with free tracks, and the router reports the tightest area at 77% of what it can
fill.

Two faults followed from the new placement and were mended in the clock tree stage. The chain 3 order
now ran from a core_clk divider register into a host_clk reset synchronizer, a hop that needed 0.95 ns
(fast) and 1.8 ns (slow) of hold padding in functional mode, where its scan input carries no data;
scan_stitch.tcl now keeps the host flops in segments of their own ahead of the core_clk flops, so the
chain crosses once, from host_clk to core_clk. The host port paths, rebuffered by placement repair,
are described in chip_cts_9.

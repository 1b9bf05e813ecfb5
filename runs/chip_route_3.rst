crx_chip host port: balance delay judged for routed wires
=========================================================

Timed with its wires, the chip of chip_route_2 gave a host spread of 0.999 ns at the slow corner
against the limit of 1.0. host_balance.tcl had put two dlygate4sd1 cells at the root of host_clk_q
and left the data middle 0.085 ns before the clock middle by its placement estimates; routed and
extracted, the forwarded clock came out 0.39 ns after the data::

   host_clk_out   out rise from rise 8.319
   host_d[6]      out fall from fall 7.321

A run with no cell left the data 0.38 ns after the clock at placement and 0.44 ns after it routed,
so a dlygate4sd1 with its wire takes about 0.38 ns routed against the 0.23 ns that the placement
estimates give it, and the second cell overshot. The balance now adds a cell only while the middles
lie more than 0.19 ns apart (half a routed cell), which gave one cell.

===========================  ============  ============  =========
host spread (ns)             two cells     one cell      target
===========================  ============  ============  =========
slow                         0.999         0.760         1.0
fast                         0.576         0.496         1.0
===========================  ============  ============  =========

Everything else of the run is unchanged within 10 ps (shift hold at fast rose from 0.039 to 0.108 ns
with the new repair). The aim still rests on placement estimates, so a larger change of the host
trees needs a new look at the routed figure.

crx_chip clock tree: host port output delays
============================================

The nine host pins (eight data, one forwarded clock) must leave within 1.0 ns of each other, rise and
fall counted, measured from the divider register of each pin's clock. The first tree gave 1.72 ns at
the slow corner. Four causes were found in turn, each in the paths of the worst pins.

Causes and fixes
----------------

1. The enable gate of each pair (nor2_1 or nor2_2) drove its pad's 0.15 pF input directly, with a
   rising edge of 0.96 ns against 0.28 falling; the pad's own delay grew with that slew::

      0.148    0.962    0.740    7.134 ^ _2030_/Y (sg13g2_nor2_2)
     10.000    3.749    5.233   12.367 ^ u_pad_host_d_4.u_cell/pad (sg13g2_IOPadOut16mA)

   Each host pad now has the same sg13g2_buf_8 beside it, kept from repair.
2. Placement had gathered the 18 pair registers in one cluster 600 um long, so each pin had its own
   wire to its pad, and setup repair had added chains of up to five inverters to some of them. The
   registers, XOR and enable gate of each pin are now placed beside its pad, in the same order, fixed,
   and their nets kept from repair before the first repair runs (place_prep.tcl). The 18 registers
   take one size.
3. Timing repair had moved the two test muxes toward their far loads, 1.2 mm and 1.05 mm from the
   divider registers, so host_clk left its mux 0.27 ns later than host_clk_q. Both dividers and muxes
   are now placed side by side beside the host_clk_out pad and fixed.
4. The forwarded clock's tree is shallower (3 loads against 26), and its pair's gate is another cell
   (nor2b_1), because its data are constant. The two differences nearly cancel. host_balance.tcl
   reads the nine delays in a session with one corner (a generated clock's latency mixes corners
   otherwise, which showed a 0.45 ns gap at the pair registers where the outputs had none) and puts
   dlygate4sd1 cells at the root of the earlier clock until the middles of the clock's and the data's
   delays are within 0.125 ns. None were needed in the final run (gap 0.048 ns).

The figure is written by clock_figures.tcl (host_delays.tcl), which times the forwarded clock as data
against host_clk_q for the reading.

========================================  ===========  ===========
step                                      slow (ns)    fast (ns)
========================================  ===========  ===========
first tree                                1.72         -
pad drivers                               1.196        -
pairs beside the pads                     1.203        -
host_clk_q delayed at its root (0.45 ns)  0.820        0.548
after the placement change of chip_grt_1  1.988        1.536
gates kept, dividers and muxes placed     1.184        -
balance on the output delays              0.774        0.545
routed and extracted                      0.630        0.518
========================================  ===========  ===========

Most of what remains is the pad's own difference between rising and falling edges at 10 pF (about
0.25 ns) and the rising against falling launch of the pairs.

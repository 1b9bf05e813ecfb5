crx_chip clock tree: ADC I branch balance
=========================================

With the ADC trees built, each lane's Q flops, which take the pad's falling edge through the capture
inverter, arrived about 0.6 ns after its I flops at the slow corner and 0.27 ns at the fast one.
The skew over both edges missed 0.5 ns at the slow corner in every lane::

   ADC_CLOCK slow  lane 0 capture_i[0] 1.815     ADC_CLOCK slow  lane 0 capture_q[0] 2.415
   FIGURE slow  adc0_skew                       0.621  <= 0.500  FAIL

Cause and fix
-------------

The input pad passes a falling edge later than a rising one, and the tree builder balances rising
edges only. A sg13g2_dlygate4sd3_1 takes 0.61 ns at the slow corner and 0.28 ns at the fast one, the
same ratio as the gap, so one such cell goes in front of each I flop's clock pin, beside the flop, and
is kept from repair (clock_balance.tcl). The gap is measured and printed before the cells go in.

====================  ===========  ==========  ===========  ==========
skew over both edges  slow before  slow after  fast before  fast after
====================  ===========  ==========  ===========  ==========
lane 0 (ns)           0.621        0.029       0.268        0.025
lane 1 (ns)           0.604        0.047       0.262        0.053
lane 2 (ns)           0.510        0.146       0.227        0.035
====================  ===========  ==========  ===========  ==========

After routing the figures are 0.029, 0.085 and 0.029 ns (slow) and 0.019, 0.042 and 0.016 ns (fast),
with insertion 1.66 to 1.80 ns at the slow corner (chip_route_1). The root gates and their enable
registers are placed beside each lane's clock pad, in the middle of its capture flops.

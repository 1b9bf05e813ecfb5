crx_chip global route: ADC data spread after hold repair
========================================================

At the global route of the new placement, lane 2's data pins spread over 0.894 ns at the slow corner,
against 0.8 ns. Repair had padded every ADC data pin for hold, lane 2's bits 0, 6 and 7 with one cell
more than the others::

   13.972 v u_pad_adc_d2_7.u_cell/p2c (sg13g2_IOPadIn)
   14.665 v hold1639/X (sg13g2_dlygate4sd3_1)
   14.784 v hold1635/X (sg13g2_buf_1)

Cause
-----

The I branch delay (chip_cts_3) puts the I flops' clock about 2.3 ns after the pad's fast rising data
edge at the slow corner, which left hold less than the 0.1 ns repair margin there. Repair gave each pin
what it needed in whole cells, so some pins got two.

Fix
---

Every ADC data pin gets the same sg13g2_dlygate4sd3_1 beside its capture pair before repair, and the
cell and its nets are kept from repair (clock_balance.tcl). Setup at the pads has over 1.4 ns to spare.

==========================  ===========  ===========
slow corner                 before       after
==========================  ===========  ===========
lane 0 data spread (ns)     0.689        0.693
lane 1 data spread (ns)     0.698        0.694
lane 2 data spread (ns)     0.894        0.688
==========================  ===========  ===========

After routing all three lanes read 0.709 to 1.386 ns at the slow corner (spread 0.676 ns, nearly all
the pad's rise against fall) and 0.306 to 0.582 ns at the fast corner.

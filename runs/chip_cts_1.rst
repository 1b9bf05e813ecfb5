crx_chip clock tree: buffers kept out of the unit regions
==========================================================

The first clock tree on the placed chip took core_clk through 56 levels and 404 buffers, with a
latency of 4.4 to 12.3 ns and a skew of 7.9 ns by the tree builder's own reckoning, and the ADC trees
through up to 34 levels. Every buffer of the lane 0 tree stood in the north channel, 1.3 mm from the
lane it clocks (lane 0 spans y = 448 to 1120 um on the west side)::

   clkbuf_22_0_0__0114_  sg13g2_buf_1  (542 2087)
   clkbuf_23_0__f__0114_ sg13g2_buf_4  (986 2079)

Cause
-----

The unit regions are INCLUSIVE, and the legalizer keeps every cell that is not a member out of a
region. The regions together cover the west and south channels and parts of the others, so clock
buffers, and before them the 2,000 buffers of placement's design repair, were legalized into the few
places left, up to 1.8 mm from their nets. The enable inverter of lane 0's root gate moved 1.3 mm the
same way.

Fix
---

The regions have done their work once global placement has put each unit beside its pads, so they
are released before the first repair (place_prep.tcl, PRE_RESIZE_TCL).

===============================  ============  ================
figure                           regions kept  regions released
===============================  ============  ================
core_clk latency (ns)            4.4 to 12.3   2.5 to 3.0
adc_clk0 latency (ns)            3.3 to 4.7    1.7 to 2.3
worst setup, before repair (ns)  -5.679        0.331
worst hold, before repair (ns)   -4.442        -2.561
===============================  ============  ================

Placement still legalized some buffers up to 600 um away after this; the placement record of global
routing (chip_grt_1) has the rest of that story.

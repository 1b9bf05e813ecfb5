crx_core floorplan: rails beside the state memories
===================================================

With the rows cut at the 10 um halo of each macro, the power grid left one VSS rail on each side of
row 4 without a via stack::

   [WARNING PDN-0257] Rails beside macro u_detect0.u_state.u_sram have no via up over two pitches
   of the straps: VSS (15.3600, 699.0800) - (752.3600, 699.5200) on Metal1 (1 in all).

Cause
-----

The first row above u_state0 and u_state1 starts 10.45 um above the macros. Its bottom rail is
0.44 um wide, and the landing pads of the via stack down from TopMetal1 reach within the halo, which
the grid generator keeps clear, so no stack was placed on that rail along the whole macro. Cells of
the two rows that share it would have had no ground.

Fix
---

flow/crx_core/rows.tcl cuts the rows 1 um further from the macros above and below than the halo,
and sets the halos after cutting.

==================================== ========== ==========
figure                               before     after
==================================== ========== ==========
rails without a via stack            2          0
placement sites                      973,940    970,968
==================================== ========== ==========

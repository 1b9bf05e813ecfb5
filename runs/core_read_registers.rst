crx_core clock tree: read registers placed at their memories
============================================================

The memories' read data must be registered at the macro with no logic in front of the register.
After the first placement the repair had put 182 buffers between the macro outputs and their
read registers, and the registers stood near their loads, up to several hundred micrometres from
the macro::

   A_DOUT[32] -> rebuffer6686(sg13g2_buf_1)
   A_DOUT[26] -> max_cap13288(sg13g2_buf_2)

First fix
---------

Before the clock tree, the 566 read registers were moved beside their output pins, the buffers
were removed and the placement was legalised. The loads of the registers stayed where the placer
had put them for the old positions, so the 64-bit words, not the 16-bit samples chosen from them,
now crossed the ring rows, and global routing failed::

   Metal2          149580         57695           38.57%             0 / 12 / 6847
   Metal4          428740         94201           21.97%             0 /  4 / 2733
   [ERROR GRT-0116] Global routing finished with congestion.

Fix
---

flow/crx_core/read_registers.tcl now places each read register beside its memory's output pin,
on the side that faces the logic, and fixes it there after the first global placement (the hook
before the chains are stitched). The last global placement then places the registers' loads
around them. The clock tree step frees the registers again and removes any buffer that repair
left in front of them (none so far).

==================================== ================ ================ ==================
figure                               placed by repair moved before tree fixed before placing
==================================== ================ ================ ==================
buffers in front of read registers   182              0                0
global route overflow (tracks)       4,354 (trial)    9,770, failed    4,208
nets across the ring rows 2 to 5     276              not counted      189
==================================== ================ ================ ==================

The overflow left after this step was taken up by the global-route settings (run record
core_grt_channels).

Bin selection of the rings
--------------------------

With the RTL of commit 4e657de the overflow rose to 1,212 tracks, and the nets in the congested
gcells were mostly the read words of rings 4 and 5::

   ('net:u_ring.u_ring4.read_data[*]', 1670), ('net:u_ring.u_ring5.read_data[*]', 1366)

The placer had put the bin selection of rings 4 and 5 (the AOI cells that pick 16 of the 64
read bits) in band A next to the other rings' selection, so all 64 bits of both words crossed
the ring rows. The ring wrapper selects the bin beside the memory on purpose, so
read_registers.tcl now also places the two levels of that selection at their read registers and
fixes them with the registers (287 to 301 cells). The overflow fell from 1,212 to 237 tracks on
the same RTL, and all first-level selection cells of ring 4 stayed in band B after the tree.
The selection paths got longer (worst setup on the global routes +0.14 ns before the setup
margin was raised to 0.3 ns).

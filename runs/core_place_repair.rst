crx_core placement: setup repair before detailed placement
===========================================================

The first placement of crx_core with the full RTL (35,824 cells after synthesis, 6129 flops, all
ten macros in their rows, scan stitched) missed setup by 0.85 ns at the slow corner. Figures are
from the placed database with placement parasitics, 5% derates and 0.2 ns setup uncertainty,
clocks ideal.

Cause
-----

The stock placement stage repairs only slew, capacitance and fanout, and global placement ends with
10% overflow, so some cells are still over the macros when the estimate is taken. The reset from
core_rst_n reaches every boundary and register-file flop through a chain of slew buffers, and its
recovery check misses::

   3.676    3.676 ^ input external delay
   0.248    7.738 ^ rebuffer9801/X (sg13g2_buf_2)
   0.002    7.739 ^ lane_sample_q[13]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
           -0.848   slack (VIOLATED)

Fix
---

After resizing, flow/crx_core/place_repair.tcl legalises the placement, estimates parasitics on
the legal positions and repairs setup; the detailed placement stage then legalises the repair's
own cells. The same RTL, with this step:

=================== ============ ==============
figure              without      with
=================== ============ ==============
setup WNS (slow)    -0.848 ns    +0.169 ns
setup TNS           -54.071 ns   0
hold WNS (fast)     -0.269 ns    -0.269 ns
cell area           718,629 um2  710,474 um2
cells               42,695       42,141
=================== ============ ==============

The worst path is still the core_rst_n recovery, at +0.169 ns. Its budget is half a period from
the port, and the tree of 107 buffers to 312 reset pins takes 3.1 ns of it, so the margin moves by several
hundred picoseconds from one placement to the next. Registering core_rst_n once inside crx_core
before it fans out would give that tree a whole period. Hold is left to the clock tree stage.

The RTL then took core_rst_n through a synchronizer of its own inside crx_core. With that and this
step, the worst recovery slack is +1.52 ns and the worst setup slack +0.914 ns (run core_place_5).

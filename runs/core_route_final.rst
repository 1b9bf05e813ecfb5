crx_core routed: repair margins and the sign-off timing checks
==============================================================

The routed crx_core (RTL of commit db62f77, 36.7k cells after synthesis) was held to the sign-off
checks slack, electrical and clocks with::

   signoff run signoff/crx_core.toml --only slack,electrical,clocks --out build/signoff_core_timing

Each of the runs below took the flow from synthesis to the GDS again. Sign-off extracts with the
kit's rules at the maximum (slow) and minimum (fast) corners, while the flow repairs on its own
estimates, and most misses came from that difference.

Misses and fixes
----------------

* Setup at slow, 0.27 ns short on the ring read selection (select register to ring_rd_sample),
  through a NAND2 driving 149 fF and a buffer driving 250 fF. Setup repair after the tree and on
  the global routes now aims at 0.3 ns of slack.
* Hold into the memories at fast, up to 37 ps short (write data to u_ring5 A_DIN). A hold margin
  of 0.2 ns everywhere closed it but took 3,636 hold buffers. The margin is back at 0.1 ns, and
  the flow alone gives the memories' clock pins 0.1 ns more hold uncertainty after the tree
  (cts_repair.tcl), so only their inputs get the larger margin: 1,115 hold buffers.
* Capacitance at slow, one driver a run at 309 to 375 fF against 300 fF. Capacitance and slew are
  repaired with 50% and 20% margins, and once more after the setup repair on the global routes
  (global_route_finish.tcl), which had left weak buffers on long nets unchecked; that repair
  found 28 drivers over the margin.
* Clock slew at typical, 158 to 181 ps against 150 ps, at a register hung on a trunk net and at a
  leaf far from a memory's pin (run record core_clock_tree).
* The routed netlist was not equivalent to the RTL (equivalence check of 6_final, target
  core-equivalence-routed): the memory clock change had taken every clock pin of the macros, the
  tied-off test clock pins (A_BIST_CLK, B_BIST_CLK) too, onto the tree. Only pins on clock nets
  move now, and the routed netlist is proved equivalent with scan_en held at 0.

Figures
-------

======================================== =============== =============== ===============
figure                                   hold 0.2 ns     memory pins     final
======================================== =============== =============== ===============
setup slack, slow (ns)                   +0.277          pass            +0.526
hold slack, fast (ns)                    +0.122          pass            +0.025
worst capacitance over the limit         none            343.8 fF        none
clock slew at typical (ps)               93              --              87
hold buffers                             3,810           1,115           1,299
placed cells (no fill)                   51,942          48,294          48,585
cell area (um2)                          834,163         802,794         806,561
global route overflow (tracks)           955             868             1,434
router violations                        0               0               0
======================================== =============== =============== ===============

The hold-0.2 run was on the RTL of commit 4e657de with uncommitted edits, the other two on
db62f77. In the final run sign-off gives: slack 42 of 42 items, electrical 19 of 19, clocks 10
of 10; setup +0.526 ns at slow, hold +0.025 ns at fast (+0.063 typical, +0.159 slow), in both
modes; mean clock arrival at the registers 1.76 ns slow, 1.11 typical, 0.75 fast; clock slew
87 ps. Antenna repair added 23 diodes on the global routes and 1 after detailed routing, and the
router's own check then found none. Utilization is 61% of the core with the macros.

Open
----

The global route still ends with overflow: 1,160 tracks (93 edges short of tracks) after the main
route and 1,434 (1,295 edges short) after the closing incremental route of the slew and
capacitance repair, in the central channel through the ring rows and in the west and east
strips. The
commits 4e657de and db62f77 brought about 900 more cells in the arbiter and replay, whose wiring
crosses the ring rows, where the earlier RTL had left 2 to 40 tracks.
The detailed router routed it with no violation in two minutes. The clock report misses the
block's skew share by 0.04 ns (0.386 against 0.35 ns at slow). drc, lvs, ir and the other
sign-off checks were not run on this database.

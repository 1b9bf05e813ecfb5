crx_core floorplan: routing across the back-to-back ring rows
=============================================================

The placed crx_core (RTL of 07:22) was taken through the stock clock tree and global routing stages
in a scratch copy, to see whether the macro rows leave enough vertical wiring. Those stages are not
part of the placement flow, and their results were not kept.

Figures
-------

Global routing ends with 4,354 tracks of overflow against the adjusted capacity (Metal2 at 35% of
its tracks, Metal4 at 85%), although every congested edge still has free tracks::

   Metal2          149580         53680           35.89%             0 / 11 / 3594
   Metal4          428740         91059           21.24%             0 /  3 / 732
   [INFO GRT-9010] 1348 gcell edges exceed the adjusted capacity by 4354 tracks; all have free tracks.

Sorted by place, 2,746 of the overflow lie in the central channel beside rings 2 to 5, and 417 and
449 in the strips at the west and east edges beside the same rows, so nearly all of it is vertical
wiring across the two ring rows between bands A and B. 276 nets have pins on both sides of those
rows.

Trial
-----

The 15.36 um strips between the macros and the west and east edges of the partition carry vertical
wiring too. A trial moved the core's edges out to 3.84 um from the die, which widens the central
channel from 100.48 to 123.52 um at the same die size:

=============================== ============= =============
figure                          100.48 um     123.52 um
=============================== ============= =============
overflow (tracks)               4,354         5,360
global route wirelength         3.43 m        3.54 m
setup slack after routing       +0.230 ns     +0.061 ns
tightest area                   135%          135%
=============================== ============= =============

Decision
--------

The side strips stay: they take more of the crossing wires than the wider channel gains. The
detailed router then routed the placement of 07:36 (scratch copy, stock clock tree and routing
stages) with no violation::

   [INFO DRT-0199]   Number of violations = 0.

so the 100 um channel holds the crossing wires, although the global router counts them over its
adjusted capacity. Should later RTL add crossing wires, the read multiplexer of rings 0 to 3 can
move into band A so that only its result crosses the ring rows, before the partition grows.

crx_core global route: band A as a region, and the channels' real tracks
========================================================================

make_signoff_1 (f01873c) ended crx_core's global route with 618 tracks of overflow against the
adjusted capacity, although detailed routing was clean. The parasitics, the timing repair on the
global routes and the ECO stage's incremental route therefore worked from wires that detailed
routing later moved. This record takes the overflow apart, finds its cause, and gives the fix that
landed in d3fe977.

Where the overflow lay
----------------------

The congestion report of the global route was summed by place. The figures below come from a
global route of the placed and clock-treed database of 8dddac1 (same settings as the flow, timing
not loaded), which ended at 621 tracks against the flow's 618:

=================================================== =========== ========== ==========
region                                              8dddac1     strips and  d3fe977
                                                                channel at
                                                                0
=================================================== =========== ========== ==========
central channel beside the stacked ring rows        203         25         0
west strip beside the stacked rows                  197         0          0
east strip beside the stacked rows                  109         1          0
edges of the macro rows                             40          29         0
column of the channel through bands A and B         52          12         0
logic bands                                         20          0          1
total (tracks)                                      621         67         1
=================================================== =========== ========== ==========

Nearly all of it is vertical, on Metal2 and Metal4, across the two stacked ring rows (rings 2 and 3
back to back with rings 4 and 5). The memories block Metal1 to Metal4, so every vertical wire
between band A and the bands below passes the 100.48 um channel between the macros or the 15.36
um strips at the partition's west and east edges.

Nets across the stacked rows
----------------------------

``make core-crossings`` (flow/crx_core/crossings.tcl) lists the nets that have pins both above and
below the stacked rows, each by the named register or memory that drives it, or that feeds it
through at most four cells of plain logic. On the global placement of 8dddac1, 381 nets crossed::

   BUS    43 from u_ring.u_ring0.read_data[]
   BUS    33 from u_ring.u_ring3.read_data[]
   BUS    18 u_ring.u_ring5.read_data[]
   BUS    16 from tx_data[]
   BUS    14 from u_ring.u_ring4.read_data[]
   BUS    10 u_ring.written_index[][]
   BUS     9 u_chan.u_fft.chan_hi[]
   BUS     8 from u_playback.u_framer.selected[]
   BUS     8 u_chan.u_fft.chan_lo[]
   BUS     8 u_playback.u_framer.header1[]
   BUS     8 u_ring.beat_hi[]
   BUS     8 u_ring.beat_lo[]
   ...    (detection histories of pipe 1, replay slots, arbiter, about 150 more)

Band A is 172.86 um high and was about a third full: the placer had spread the framer
(17,600 um2), the rings' word assembly and part of detection pipe 1 into it, so the framer's
headers, the replay slots' state, pipe 1's histories and the FFT's output crossed the rows,
besides the rings' own buses. Rings 4 and 5 face band B, yet their read registers sat in band A.

Fix
---

flow/crx_core/bands.tcl, sourced at the end of the floorplan script, makes band A a placement
region for rings 0 to 3: their read registers and selection, and every cell of plain logic with more
of its neighbours there than elsewhere. A region's rows are closed to the cells outside it, so no
other logic can spread into band A. A strip of 20 um across the middle of band A is left out of the
region for the clock and repair buffers of the registers there.

flow/crx_core/channels.tcl kept a layer adjustment of 0.05 everywhere outside the logic bands. The
strips and the central channel hold no cell pins, so the adjustment only took tracks away where
the router found them free: with it at 0, the same placement ends at 67 tracks (column "strips and
channel at 0"). The logic bands keep 0.45 on Metal2 and 0.4 on Metal3 for pin access.

On the global placement of d3fe977, 272 nets cross, nearly all of them the rings' own buses: the
write words to rings 4 and 5 (write_lo and write_hi, 128 bits, which the placer now keeps in band A
beside rings 0 to 3), the read samples of rings 0 to 3 (16 bits a ring) and the read and write
addresses. The framer, detection and FFT nets no longer cross.

Result
------

============================================================ ========================= ====================
figure                                                       before                    d3fe977
============================================================ ========================= ====================
nets across the stacked rows                                 381 (8dddac1)             272
global route overflow (tracks)                               618 (make_signoff_1)      1
overflow in the central channel                              203 (8dddac1, trial)      0
overflow left after the stage's repair and incremental route 354 (8dddac1)             0
detailed route violations                                    0                         0
core_clk skew at slow, make core-clocks                      0.367 ns (make_signoff_1) 0.289 ns
setup and hold after the ECO stage                                                     +0.305 ns, +0.058 ns
============================================================ ========================= ====================

The one track left is on a single Metal2 gcell edge in band B, beside the arbiter's entry table
(1202.4, 972.0 um), where the router reports free tracks but counts one wire over the 0.45
adjustment::

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   Metal2          275634         68831           24.97%             0 /  1 /  1

The repair and incremental routes that follow within the stage end with no overflow. Two trials
that lowered the bands' Metal2 adjustment (0.40 and 0.35) and one that left the columns under the
TopMetal1 straps out of the bands each still ended with one or more tracks over, elsewhere in the
bands, so the figure is left at 1 track with its place and cause. A fourth trial lowered the placement
density target from 0.55 to 0.50, to spread the logic that left band A over bands B and C. Its
global route ends with no overflow, but the spread lengthens the clock tree: make core-clocks gives
2.077 ns of insertion against the block's budget of 2.0 ns, 0.167 ns between a memory's clock and
its read registers against 0.15 ns, and 0.342 ns of skew. The density stays at 0.55.

The setup slack after the ECO stage is +0.305 ns, against about +0.56 ns in a trial with only the
adjustment changed, because the logic that left band A now sits in bands B and C, which are
fuller. The skew of core_clk at slow fell from
0.367 ns to 0.289 ns (insertion 1.787 ns): with band A holding only rings 0 to 3, the gated
branches reach fewer far registers.

Not run here: the sign-off command on this layout (it runs in make signoff).

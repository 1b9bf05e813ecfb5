crx_core global route: adjustments by region and rows out of the channels
=========================================================================

With the stock adjustments for the kit (0.65 on Metal2, 0.5 on Metal3, 0.15 on Metal4 and Metal5)
the global router left 4,208 tracks of overflow. Nearly all of it was vertical and lay in the
central channels and the edge strips beside the macro rows, where no cell pin needs the room that
the adjustments keep::

   ('Vertical', 'ring23', 'channel') 1594
   ('Vertical', 'ring45', 'channel') 1420
   ('Vertical', 'ring23', 'eastedge') 364

A region adjustment only takes capacity away, so cutting the channels' adjustment by region made
it worse (9,116).

Fix
---

flow/crx_core/channels.tcl (the hook before global routing) sets a small adjustment of 0.05 on
every layer and gives the logic bands between the macro rows 0.45 on Metal2 and 0.4 on Metal3. The
bands stop 11 um short of each macro row, where the rows end anyway, and they leave out the
column above and below the central channels, where the wiring across the rows fans out. The
remaining overflow then lay in single gcells under the TopMetal1 straps, whose via stacks down
to the Metal1 rails take most vertical tracks. flow/crx_core/pdn.tcl therefore removes the rows
from the central channels before the grid is built, so that no rail and no via stack stands
there; the soft blockages kept logic out of those rows already.

============================================================= ============ ==========
step                                                          overflow     setup (ns)
============================================================= ============ ==========
stock layer adjustments                                       4,208
channel regions cut further                                   9,116
0.1 everywhere, stock values in the bands                     1,631
0.05 everywhere, bands 0.55 and 0.4 on Metal2 and Metal3      196
bands end 11 um short of the macro rows                       132          +0.834
no rows in the central channels                               88           +0.844
bands leave out the channel column                            49           +0.853
bands 0.45 on Metal2                                          40           +0.986
same settings, skew bound 0.1 ns                              2            +0.746
same settings, RTL of db62f77 (final run)                     868          +0.696
============================================================= ============ ==========

Setup is the worst slack on the global routes at the slow corner, after the stage's repair.
The detailed router routed every one of these runs with no violation in about ten seconds, and
antenna repair left none.

What is left
------------

On the RTL of the morning the overflow moved between 2 and 180 tracks from one placement to the
next, always one track on single gcells under a TopMetal1 strap, each edge with free tracks. The
straps' via stacks in the logic bands stay, because a wider strap pitch would lengthen the
Metal1 rails' path to the straps and cost IR drop. The RTL of commits 4e657de and db62f77 adds
wiring across the ring rows (arbiter, replay and detection state, and the scan links of the
read registers), and the final run ends with 868 tracks on 837 edges, 99 of them short of
tracks, mostly in the central channel through rings 2 to 5 and in the west and east strips. The
detailed router still routed it with no violation. Zero overflow on this RTL needs either less
wiring across the ring rows (the rings' read multiplexer in band A, as run record
core_channel_trial suggests) or a wider channel.

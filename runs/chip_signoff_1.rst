First sign-off of crx_chip
==========================

The whole sign-off command was run on crx_chip's routed and filled layout of commit 0e42081, built on
the routed crx_core of the same commit (with the ECO stage after detailed routing), with eight cores
and ``--record``. It took 43 minutes, 35 of them in the kit's density rules.

Results
-------

==============  ======================================================================
check           result
==============  ======================================================================
lock, design    pass
size, structure pass (cells inside crx_core are not counted)
placement       pass
grid, macros    pass
parasitics      pass
slack           pass, 48 of 48: setup +0.837 ns at slow, hold +0.095 ns at fast, both modes
clocks          pass, 31 of 31
electrical      pass, 19 of 19
sdc, constrained, exceptions  pass
lvs             pass, 23 of 23
bench           pass, 16 of 16
coverage        pass
mutants         pass (the chip's draw)
power, ir       pass: 87.2 mW at the workload
crossings       fail: no [[crossing]] entries yet (1,087 crossings unlisted)
routing         fail on top_layer: the 54 signal ports stand on the bond pads' TopMetal2
equiv, rtl      fail: the scan chains that layout adds were not listed under [[inserted]]
gatesim         fail, 11 of 18: from random start states the event counters of the register file
                read large values after reset (for example 0x6d38 at address 0x0a in the spi run);
                the runs started from all ones pass
drc             fail on density only: global Activ and GatPoly under 35% and 15%, and Metal2 to
                Metal5 under 25% in the 800 um windows over crx_core (9, 8, 7 and 9 windows)
levels          fail: crx_core's report was older than a change to rtl/crx_rst_sync.sv
==============  ======================================================================

What changed after it
---------------------

The chip configuration now lists its crossings with their reasons, and its scan ports under
``[[inserted]]``, with which rtl and equiv pass (``--only rtl,equiv``). The crossing check then found
the raw reset at 210 registers, because synthesis had folded the reset synchronizer's test bypass
into an a21o with the synchronized reset; the bypass is now a mux cell of its own (crx_rst_mux). It
also found three synchronizer first stages that ended a scan segment in front of a lockup latch; the
chip's scan stitch now keeps them off every segment end. The routing check's top_layer item is
pending as a tool item, and flow/check_signal_layers.py checks instead that no routed net of the chip
lies above Metal5 (4,294 nets pass).

The deck also reported 13 M2.a, 32 M2.b and 2,097 minimum-area markers inside crx_core, where the
layout that the check merged had lost the block's via pads. They were not counted, since crx_core is
judged by its own run, but the block's via cells now carry the block's name, so that no merge can
take the chip's cells for them.

Open: the gate-level failures from random start states, and density. The density of the windows over
crx_core needs fill inside the block's own layout, and the global Activ and GatPoly densities need
more than the kit's metal filler gives.

Hand-off views from the layouts of 8dddac1
==========================================

Every hand-off view of crx_core and crx_chip was built with the scripts of f276359 by
``make views-commit VIEWS_SNAPSHOT=build/snap VIEWS_CONSTRAINTS=DIR``, which builds the views, checks
them and copies the text views into views/. Both levels were being rebuilt in build/core and
build/chip_flow at the time, so the layouts were read from build/snap, a copy of the final
databases, DEFs and GDS of 8dddac1 and of the crx_core views that the chip was built on. DIR held the
four constraint files of 8dddac1, because the working tree then carried a change to the chip's SPI
constraints that was committed later as df0073b. The build took 35 s and the check 13 s.

=================================  ================  ====================================
layout read                        sha256 (start)    taken by
=================================  ================  ====================================
crx_chip_final.def                 4b8e87103c64dc7c  chip netlists, parasitics, pad order
crx_chip_filled.gds                5de15849aa00d33d  chip GDS
crx_core 6_final.def               9ed796fbea3ecbf6  core netlists and parasitics
crx_core 6_final.gds               c0de90ebbcbdfb03  core GDS
crx_chip 6_final.odb               9a5ddf9b43fcf01a  chip timing views, abstract, SDC
crx_core 6_final.odb               adb66cebfbb0e10a  core SDC
=================================  ================  ====================================

Views
-----

The core's abstract and timing views are the ones the chip was built on (make core-views, one corner a
session), with their first line naming the script that wrote them. The parasitics were extracted from
each DEF with the kit's nominal rules, as sign-off extracts them, and scaled at each corner by its
capacitance unit (1.12 at slow, 1 at typical, 0.88 at fast). They were compared with sign-off's own
extraction of the same layouts (``signoff run ... --only slack`` with its output in build/views): the
three files of each level are identical to sign-off's apart from the date line. The SPEF checksums
below therefore change with every build, while every other view was rebuilt byte for byte in a
second build.

::

        bytes  sha256                                                            view
     75511786  c0de90ebbcbdfb031816649edec0841a6d1eeec9a215f479eff28d317d69b459  crx_core/crx_core.gds
       102712  02c5d91685bb270e84a547697b6c99a0041294d0d918459a8d04546fe3290991  crx_core/crx_core.lef
      7673197  073a3d1032f96f2e436b3aad4acf0ee7a3d3845c7ecf34a815b118d27d9d26e9  crx_core/crx_core.pg.v
      6218615  2754d2e1372210411725a39f729fb43dd2a11feee6179134404e614c1f3a6aaa  crx_core/crx_core.v
       442596  4213f18605e3caf813439667ec9076992c976134da28b52a690b012f0b6dcec6  crx_core/crx_core_fast.lib
     56738613  f73b28c52d83add0fe670fb00900b258c473a893773a6945835f12bf02da5c7f  crx_core/crx_core_fast.spef
        56835  bde839a77f392eff826618f59b6f211f5fccdee366b030d85a999fb11b29c838  crx_core/crx_core_func.sdc
        56972  e66fc4ce261065d174ef4c6e8b89ed0211013e3e0810662ff44c9618e5f47468  crx_core/crx_core_shift.sdc
       441906  2f490e8e22de397161cbf170b29cca85b08472b5153cfcf4dc3a3f1ce04f19a1  crx_core/crx_core_slow.lib
     56738613  50c8a66ba387403f8436eba5e2eee8e7722eded2427ada9b969a35806e552ffd  crx_core/crx_core_slow.spef
       442955  faa4832d09548f83b01daca22007d3e543f50804dcc3f61e3f4c827a4711ffdd  crx_core/crx_core_typ.lib
     56738610  bff6cc8f44cf25a94a29b8eab6632366d87694b4771cc3a53d104419941793f6  crx_core/crx_core_typ.spef
    139808516  5de15849aa00d33da526fd2e36dbc761d3fdb2662749d85cc5d88a99dc1fcf0e  crx_chip/crx_chip.gds
        16473  611896d4c145cb3f7d598b159f02c8799edcb2a58c3fb32e283232f90b1bbb6a  crx_chip/crx_chip.lef
       755967  5cd1091322ac512c47e5a57bab3beb21a8ad29274c57cdfb24884f6c8c1fd726  crx_chip/crx_chip.pg.v
       618103  8c3db602e8febbab2c0323c12f4771957fbd117834fa58d46d6ff2cb7f34653b  crx_chip/crx_chip.v
       209444  fd2537890a6f4a129267f103c51e82636fa44d8110f33cd080cf2392049961cc  crx_chip/crx_chip_fast.lib
      4931261  bca5a07e837ce5b8ec9e6144f3a130e51198f246db286f8932fb6818fe855629  crx_chip/crx_chip_fast.spef
        27184  23bf8fb0a572b1731b0b1666e39ae43826643fc2edfaf7924bf46a79571d3cc3  crx_chip/crx_chip_func.sdc
        13827  ee3561e2cb18f5af3111885c941007f89ba859af754ed9196e879b2c70266881  crx_chip/crx_chip_shift.sdc
       208747  15d7e82381b88799d494f0ea3b03d30768d1e093c9c0b81e1416322d530aca7f  crx_chip/crx_chip_slow.lib
      4931261  256440fbb317c6d8d24e81afd767a77c66627e2c1a78baa11b14c236f14f83ec  crx_chip/crx_chip_slow.spef
       208504  d62c857f2c15835522d191b972432fe9cab8540b2475c1928e1a50155ea1fdc0  crx_chip/crx_chip_typ.lib
      4931258  2774edabaeb49ab5b42bebec765e662b54004d1917eef62988c11ae038072a75  crx_chip/crx_chip_typ.spef

Check
-----

``make views-check`` passed on both levels::

   PASS gds: top cell crx_core, 1700.16 x 1648.08 um, 34 layers, 400 cells
   PASS lef: 1700.16 x 1648.08 um, 132 pins (130 signal) as in the DEF
   PASS liberty: 130 pins and 218 arcs at slow, typ and fast, each at its own voltage and temperature
   PASS spef: 49082 nets at slow, typ and fast, every routed net of the netlist (72 netlist nets without wires)
   PASS gds: top cell crx_chip, 2500 x 2500 um, 57 layers, 484 cells, crx_core placed
   PASS lef: 2500 x 2500 um, 58 pins (54 signal) as in the DEF
   PASS liberty: 54 pins and 157 arcs at slow, typ and fast, each at its own voltage and temperature
   PASS spef: 4418 nets at slow, typ and fast, every routed net of the netlist (55 netlist nets without wires)

The nets without wires are unread SRAM outputs in crx_core, and in crx_chip the 54 pad nets, whose
port, bond pad and pad cell pin abut, and one net that connects no pin. Each SDC was read by the
timer on the netlist view without a warning, in both modes of both levels.

``make views-check-test`` damages copies of crx_chip's views, one at a time, and passed: the check
passed the clean copy and failed on each of nine damaged views, every time on the fault planted.

===================================  ==============================================================
damaged view                         the check's verdict
===================================  ==============================================================
GDS cut to half its length           FAIL, unexpected end of file
GDS without the seal ring's layer    FAIL, no shapes on EdgeSeal.drawing
LEF with SIZE 2400 by 2500           FAIL, SIZE against the DEF's die 2500.0 by 2500.0
LEF with the pin adc_clk2 moved      FAIL, no shape over the DEF's TopMetal2 pin
fast Liberty without spi_miso        FAIL, pins differ from the netlist's ports: spi_miso
typical Liberty at 125 C             FAIL, not the typ corner
typical SPEF without one net         FAIL, 1 routed net of the netlist has no parasitics
fast SPEF at the nominal unit        FAIL, the fast corner takes 0.88 PF
func SDC naming spi_mosi_n           FAIL, 3 warnings as read (the port is not found)
===================================  ==============================================================

The same build also ran ``signoff run ... --only rebuilt`` on both levels: 6 of 6 committed views
equal the built ones at each level. ``make pad-order-check`` passed the pad order generated from
crx_chip_final.def (72 pads) against the pin list of Euporie-CRX Interface, and its test failed it on
two pads swapped in the document, a pad missing, an output pad cell replaced by an input one, and two
host data pads swapped in a copy of the DEF.

Open
----

- The committed SDC views and crx_chip's timing views follow the constraints of 8dddac1. Since
  df0073b changed crx_chip.sdc, sign-off's rebuilt check will fail on them until ``make
  views-commit`` is run on the final layouts.
- ``make views`` was not run from the flow's own outputs, which were being rebuilt. It names the
  targets of both levels' flows, as ``make signoff`` now does.
- The chip's timing model leaves out the path exceptions with -through or -to, so it can be tighter
  than the chip. Its pad nets carry no parasitics, as in sign-off.
- Both netlists leave out the cells without a signal pin, as sign-off's do: fill, I/O fillers, corner
  cells and, at the chip, the supply pads. The netlist with supply pins therefore has the four supply
  ports but not the supply pad cells.
- The check holds the GDS to its top cell, extent and layers only. Its design rules and its match
  with the netlist are left to sign-off's drc and lvs.

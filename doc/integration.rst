===============================
Euporie-CRX Integration Notes
===============================

Euporie-CRX is delivered as one pad-ring chip, crx_chip, with one hardened
partition, crx_core. This note lists what is handed over, how it is built, and
what chip integration must know that the specification does not say. The pins,
registers and timing at the pins are in Euporie-CRX Interface, and the design
is in Euporie-CRX Specification.

Hand-off views
==============

Every view is built from the repository by make. None is committed, so each is
rebuilt from its sources and the installed tools.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - view
     - crx_core
     - crx_chip
   * - GDS
     - ``make core-gds``
     - ``make chip-gds``
   * - LEF abstract
     - ``make core-views`` (build/core/views/crx_core.lef)
     - not written, the chip is the top
   * - Liberty, one per corner
     - ``make core-views`` (slow, typical and fast, each written in a
       session of its own from constraints without driving cells)
     - not written
   * - netlist and SPEF
     - 6_final.v and 6_final.spef of the core flow
     - the chip flow's final netlist and extraction
   * - constraints
     - constraints/crx_core.sdc (func), constraints/crx_core_shift.sdc (shift)
     - constraints/crx_chip.sdc (func), constraints/crx_chip_shift.sdc (shift)

The pad order, side by side, is in Euporie-CRX Interface, section Pins.

Modes
=====

The func mode has test_mode and scan_en at 0. The shift mode has both at 1,
every clock pad at 20 MHz, and host_clk and host_clk_q replaced by core_clk
through the test clock muxes. Both constraint sets are complete for their
mode, and the sign-off configuration of each level times both.

Each ADC clock has a virtual copy that the port delays refer to, so the duty
drift term of 1.56 ns reaches only the internal Q transfer and never the pad
capture. host_clk_out is a generated clock on its port, and the host data
output delays refer to it.

Clock and reset
===============

core_clk enters at the north pad and reaches crx_core's clock pin through the
chip's own tree. crx_core's views carry its internal insertion, so a change of
the core layout needs a new core-views run before the chip tree is rebuilt.
rst_n asserts every domain at once and each domain leaves reset through its
own synchronizer. crx_core takes its port reset through another synchronizer
of its own, so its reset fan-out gets a whole period.

Power
=====

The chip grid is on TopMetal1 and TopMetal2 and is fed from the VDD and VSS
pads. crx_core's supply pins are on TopMetal1, and the chip joins them from
its TopMetal2 straps. Inside crx_core, Metal5 straps over the SRAMs reach their
Metal4 supply pins. The 3% static drop limit is shared as 1.5% inside crx_core
and 1.5% in crx_chip.

Layout data
===========

crx_core's GDS holds no metal fill. Its via cells carry the block's name
(crx_core_VIA_*) so that no merge at a level above can take another layout's
cells of the same name for them. crx_chip's fill lies in its own top cell:
the kit's metal fill, Activ and GatPoly tiles in the free area, and Metal2 to
Metal5 tiles over crx_core that keep 0.45 um from the block's metal. The
block's timing views do not include that floating metal.

Known limits
============

- ADC clocks more than 3% fast overrun the channelizer's window memory, and
  the chip does not flag it.
- With SYNC_LENGTH 24 and a record already on the host port, the fourth of
  four packets that start together ends with an aborted record, because its
  sync start would otherwise be overwritten before its first record is read.
- Status of sign-off, of the project's own target scripts and of every open
  item is in the README and in signoff/pending.

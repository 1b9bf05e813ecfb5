===============================
Euporie-CRX Integration Notes
===============================

Euporie-CRX is delivered as one pad-ring chip, crx_chip, on a die of 2.52 mm
square with a core of 1820.16 x 1821.96 um. Its one hardened partition,
crx_core (1700.16 x 1648.08 um), holds all ten SRAM macros and sits
unrotated in the middle of the core. The pins, registers and timing at the
pins are given in Euporie-CRX Interface, and the design in Euporie-CRX
Specification. This note gives what chip integration needs beyond them.

Every measured figure names the run that made it. Unless a row says
otherwise, the figures come from release_1_0, the ``make signoff`` run
from a clean checkout of c7daedf, the commit of release 1.0, followed by the
release bars of both levels in the same clone (runs/release_1_0.rst). Its
figures equal those of make_signoff_2 (runs/make_signoff_2.rst), whose
layouts it rebuilt from the same inputs.

Release 1.1, commit a96ef84, is release 1.0 with the bin mask made as a
functional ECO of crx_core (section `Release 1.1`_). Its figures come from
the runs release_1_1 and release_1_1b (runs/release_1_1.rst).

Pads and supplies
=================

The pad ring holds 72 pads between four sg13g2_Corner cells. Euporie-CRX Pad
Order lists every pad with its side, position, pad cell, pin, direction,
function and bond pad centre. It is generated from the routed chip DEF by
``make pad-order``, and ``make pad-order-check`` holds it against the pin
list of Euporie-CRX Interface. Pads on the west and east sides are numbered
from the south corner northward, and pads on the south and north sides from
the west corner eastward.

.. list-table:: Pads by side
   :header-rows: 1
   :widths: 10 8 52 30

   * - side
     - pads
     - signals
     - supply pads (number)
   * - west
     - 22
     - adc_d0[7:0], adc_clk0, adc_d1[7:0], adc_clk1
     - IOVSS (1), VDD (11), VSS (12), IOVDD (22)
   * - south
     - 17
     - adc_d2[7:0], adc_clk2, spi_clk, spi_cs_n, spi_mosi, spi_miso
     - IOVSS (1), VDD (11), VSS (12), IOVDD (17)
   * - east
     - 15
     - host_d[7:0], host_clk_out
     - IOVDD (1, 15), IOVSS (2, 14), VDD (3), VSS (13)
   * - north
     - 18
     - core_clk, rst_n, test_mode, scan_en, scan_in[4:0], scan_out[4:0]
     - IOVDD (1), VDD (2), VSS (17), IOVSS (18)

Each ADC clock pad sits in the middle of its eight data pads, and
host_clk_out in the middle of the host data pads. The east side has two
IOVDD and two IOVSS pads for its nine output drivers.

.. list-table:: Supplies
   :header-rows: 1
   :widths: 12 12 22 12 42

   * - net
     - voltage
     - pad cell
     - pads
     - feeds
   * - VDD
     - 1.2 V
     - sg13g2_IOPadVdd
     - 4
     - the chip grid and crx_core
   * - VSS
     - 0 V
     - sg13g2_IOPadVss
     - 4
     - as VDD
   * - IOVDD
     - 3.3 V
     - sg13g2_IOPadIOVdd
     - 5
     - the pad ring only
   * - IOVSS
     - 0 V
     - sg13g2_IOPadIOVss
     - 5
     - as IOVDD

Clocks
======

.. list-table:: Clocks of crx_chip
   :header-rows: 1
   :widths: 16 24 16 44

   * - clock
     - source
     - frequency
     - relation
   * - core_clk
     - north pad
     - 136 MHz
     - reference of crx_core and of every clock derived on the chip
   * - host_clk
     - core_clk divided by 4
     - 34 MHz
     - synchronous to core_clk
   * - host_clk_q
     - second divider register
     - 34 MHz
     - one core_clk cycle after host_clk
   * - host_clk_out
     - generated on its pin from host_clk_q
     - 34 MHz
     - a quarter period after the data launch, forwarded to the host
   * - adc_clk0, adc_clk1, adc_clk2
     - west, west and south pads
     - 32 MHz, duty 45 to 55%
     - asynchronous to core_clk and to each other
   * - spi_clk
     - south pad
     - 10 MHz at most
     - asynchronous to every other clock, runs only within frames

core_clk reaches crx_core's clock pin through the chip's own tree, which
delivers it early by the block's internal insertion. crx_core's timing views
carry that insertion, so a change of the core layout needs new core views
before the chip tree is rebuilt. Each ADC clock drives a shallow tree beside
its pads, with a delay cell on the I branch that balances it against the
inverted Q branch. Every crossing between core_clk and the ADC or SPI clocks
passes a two-flop synchronizer, or a register that is read only after such a
synchronizer, and is bounded to one core_clk period in the constraints.

Resets
======

rst_n is the only reset pin. It asserts every reset asynchronously, and each
clock domain leaves reset through its own two-flop synchronizer on the second
edge of its clock. crx_core takes its port reset through a further
synchronizer of its own. Flops are reset and SRAMs are not. The reset domains
and their registers are listed in Euporie-CRX Specification, section Resets.

rst_n must be held low for at least four cycles of core_clk and of each ADC
clock with all clocks running, and must not rise within an SPI frame. The
start-up sequence is:

#. Power up with rst_n low, and start core_clk and the ADC clocks.
#. Release rst_n. The core reset synchronizer releases on the second
   core_clk edge, and host_clk first rises on the third core_clk edge after
   that.
#. The host pins stay 0 for 19 core_clk cycles after the core reset
   releases. host_clk_out then starts with a whole pulse, and the port sends
   idle words.
#. An SPI frame may start as rst_n rises, with its first rising edge of
   spi_clk at least 50 ns later. spi_miso is 0 while spi_cs_n is high.
#. Capture is disabled after reset. Write the sync pattern, length,
   threshold and other settings, then set CONTROL[0]. The root gates open
   four cycles before the datapath leaves reset, and each lane delivers its
   first frame 2 x TAPS frame periods after its first sample.

A core reset (CONTROL[1]) and a lane reset (CONTROL[4:2]) are written over
SPI and held while their bits are 1. Their effect at the pins is given in
Euporie-CRX Interface, section Resets.

Modes and constraints
=====================

The chip has a functional mode (func) and a shift mode (shift), set by the
test pins.

.. list-table:: Modes
   :header-rows: 1
   :widths: 22 39 39

   * - pin or clock
     - func
     - shift
   * - test_mode
     - 0, static
     - 1, static
   * - scan_en
     - 0, static
     - 1, static while the chains shift
   * - rst_n
     - as in `Resets`_
     - held high while the chains shift
   * - clock pads
     - at their own rates
     - all five at one 20 MHz waveform, in phase
   * - host_clk, host_clk_q
     - divided from core_clk
     - core_clk, through the test clock muxes
   * - resets
     - through the synchronizers
     - the raw rst_n
   * - root clock gates
     - follow their enables
     - pass their clocks
   * - scan_in[4:0]
     - ignored, since they reach only the unselected arm of each chain's
       first flop
     - chain data, 0 to 10 ns after the rising edge of the chain's clock
   * - scan_out[4:0]
     - show the last flop of each chain and are not to be read
     - chain data, valid 10 ns before the next rising edge
   * - spi_cs_n and other functional inputs
     - as given in Euporie-CRX Interface
     - held still (spi_cs_n high)

.. list-table:: Constraints
   :header-rows: 1
   :widths: 14 28 28 30

   * - level
     - func
     - shift
     - as read on the routed layout
   * - crx_chip
     - constraints/crx_chip.sdc
     - constraints/crx_chip_shift.sdc
     - views/crx_chip/crx_chip_func.sdc, crx_chip_shift.sdc
   * - crx_core
     - constraints/crx_core.sdc
     - constraints/crx_core_shift.sdc
     - views/crx_core/crx_core_func.sdc, crx_core_shift.sdc

The constraint files are complete for their mode, and the sign-off
configuration of each level times both modes at the slow, typical and fast
corners with 5% OCV. The views' SDC are the same constraints as the timer
reads them on the routed layout, written out with every corner loaded, and
the views check reads each of them on the hand-off netlist.

Each ADC clock has a virtual copy at its pin that the data port delays refer
to, so the duty drift term of 1.56 ns reaches only the internal Q transfer
and never the pad capture. host_clk_out is a generated clock on its port, and
the host data output delays refer to both of its edges. spi_mosi and spi_cs_n
are referenced to the falling edge of spi_clk, as a mode 0 host shifts them
out, and reach the rising-edge capture 5 ns before it at 10 MHz. In shift
mode the scan ports of chains 0 to 3 and scan_in[4] and scan_out[4] are timed
against their chains' clocks, and the functional pins are bounded to one
shift period without a hold check.

Scan
====

Scan replaces every flop of both levels. The chains are stitched by
placement after the first global placement, and shift is checked by a
simulation of all chains on the routed netlists (``make scan-sim`` and
``make scan-sim-chip``, with ``make scan-sim-test`` failing on damaged
copies). The pins are held as in the shift mode above.

.. list-table:: Scan chains of crx_chip (scan-sim and scan-sim-chip on the
   layouts of release_1_0)
   :header-rows: 1
   :widths: 8 14 14 24 10 10 10

   * - chain
     - input
     - output
     - clocks while shifting
     - flops
     - lockup latches
     - shift cycles
   * - 0
     - scan_in[0]
     - scan_out[0]
     - core_clk
     - 1,641
     - 0
     - 1,641
   * - 1
     - scan_in[1]
     - scan_out[1]
     - core_clk
     - 1,642
     - 0
     - 1,642
   * - 2
     - scan_in[2]
     - scan_out[2]
     - core_clk
     - 1,641
     - 0
     - 1,641
   * - 3
     - scan_in[3]
     - scan_out[3]
     - core_clk
     - 1,979
     - 2
     - 1,979
   * - 4
     - scan_in[4]
     - scan_out[4]
     - adc_clk0, adc_clk1, adc_clk2, spi_clk
     - 625
     - 6
     - 624

crx_core's four chains take slices of the block from west to east, each
running down the western half of its slice and back up the eastern half, so
that both ends lie at the north edge beside the block's scan ports. The same
four chains shift alone at the block's ports in 1,641 to 1,642 cycles. Chain
3 leaves crx_core through a lockup latch into the falling-edge host flops,
then the rising-edge host flops, a second lockup latch and the chip's
core_clk flops, 337 chip flops in all. Chain 4 starts at its pad and runs
through the falling-edge segments of adc_clk0, adc_clk1, adc_clk2 and
spi_clk and then through their rising-edge segments. The lockup latches are
sg13g2_dllrq_1 with their reset tied high. One sits between segments of
different clocks or edges, except from a falling segment into a rising one,
which lie half a period apart. No chain ends on the first stage of a
synchronizer.

Hand-off views
==============

``make views`` builds every hand-off view of both levels into build/views
from the final layouts. ``make views-check`` reads each view back and checks
it: the GDS's top cell, extent and layers, the LEF's size and pins against the
DEF, the Liberty pins and arcs against the netlist's ports, the SPEF's nets
against the netlist, and each SDC read by the timer without a warning.
``make views-check-test`` damages copies of the views one at a time and
passes only when the check fails on each. ``make views-commit`` builds and
checks the views and copies the text views into views/, where the sign-off
command compares them with the ones just built. ``make signoff`` builds the
views ahead of the sign-off runs. ``make release``, after ``make signoff`` in
the same checkout, writes each view's size and SHA-256 to
build/views/manifest.rst (``make views-manifest``) and then runs the release
bars of each level. The sizes and checksums of release 1.0 are in
runs/release_1_0.rst.

.. list-table:: Hand-off views (build/views/crx_core and build/views/crx_chip)
   :header-rows: 1
   :widths: 24 30 30 16

   * - view
     - crx_core
     - crx_chip
     - committed
   * - GDS
     - routed block, without fill
     - filled and sealed, crx_core merged
     - no
   * - LEF abstract
     - the one the chip was built on
     - from the routed chip
     - yes
   * - Liberty at slow, typical, fast
     - the ones the chip was built on, each corner in a session of its own
     - each corner in a session of its own, on that corner's parasitics
     - yes
   * - Verilog netlist, without and with supply pins
     - from the routed DEF
     - from the routed DEF
     - no
   * - SPEF at slow, typical, fast
     - extracted as sign-off extracts, scaled 1.12, 1 and 0.88
     - as crx_core
     - no
   * - SDC of each mode
     - as read on the routed layout
     - as read on the routed layout
     - yes

The corners are slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast
(1.32 V, -40 C), with the SRAMs' fast view at -55 C. Each committed view
names its generator in its first line. The GDS, netlists and SPEF are not
committed. Their sizes and checksums are listed in the record of the build
that made them (views_1 for the layouts of 8dddac1). ``VIEWS_SNAPSHOT=DIR``
reads the layouts from a copy of the build folders, and
``VIEWS_CONSTRAINTS=DIR`` reads the constraints from a copy, such as a
commit's.

Layout data
-----------

crx_core's GDS holds no metal fill. Its via cells carry the block's name
(crx_core_VIA_*) so that no merge at a level above can take another layout's
cells of the same name for them. crx_chip's fill lies in its own top cell:
the kit's metal fill, Activ and GatPoly tiles in the free area, and Metal2 to
Metal5 tiles over crx_core that keep 0.45 um from the block's metal. The
block's timing views do not include that floating metal.

Building from the repository
============================

Every result rebuilds from a checkout with the installed tools. ``make ci``
is the landing test: the model checks, the unit benches, the sign-off command
on the sources of both levels (lock, design description and bench, with
coverage and mutants on the chip bench), the crx_core flow through placement
with its checks and the equivalence proof of its netlist, the early sign-off
of both levels, the document build and the power-up runs. ``make signoff`` rebuilds every level
from the sources to GDS and its views, runs the sign-off command on each, and
then the project's own checks. Each step runs even when an earlier one fails,
and the last line counts them.

.. list-table:: Other targets
   :header-rows: 1
   :widths: 36 64

   * - target
     - what it does
   * - ``make model``
     - the two Murphi models of the arbiter (outside CI, about five minutes)
   * - ``make bench``
     - builds the chip bench and runs its twelve runs
   * - ``make powerup``
     - builds the chip bench to start from random values and runs idle and
       spi from 16 start states each, as from a power-up with rst_n low (in
       ``make ci``)
   * - ``make core-gds core-views``
     - takes crx_core to GDS and writes its views for the chip
   * - ``make chip-gds chip-fill``
     - takes crx_chip to GDS with crx_core as a block, then fills it
   * - ``make core-clocks chip-clocks flat-timing``
     - the clock trees of crx_core, the chip's clock and port figures, and
       timing over both levels
   * - ``make chip-spi-timing``
     - the SPI capture slack at both corners
   * - ``make chip-wide-space``
     - the kit's rule TM2.bR on the filled chip GDS, by the project's own
       check, and the check's drawn cases
   * - ``make chip-recommended``
     - a probe, outside ``make signoff``: the kit's tables that hold its
       recommended rules, with those rules on, on the filled chip GDS; it
       fails on the Pad.fR markers listed in `Known limits`_
   * - ``make power``
     - idle and full-load standard-cell power from the bench's activity
   * - ``make scan-sim scan-sim-chip xcheck xcheck-netlist``
     - scan shift simulation of both levels and the four-state reset check
   * - ``make core-crossings``
     - the nets across crx_core's stacked ring rows, by unit and bus
   * - ``make views views-check pad-order pad-order-check``
     - the hand-off views and the pad order, and their checks
   * - ``make chip-picture``
     - the README's picture, drawn from the filled GDS
   * - ``make release``
     - after ``make signoff``: the views' sizes and checksums, then the
       release bars of both levels, each into a folder of its own

Release 1.1 was built as a functional ECO of release 1.0 (``make eco``,
``make eco-signoff`` and ``make eco-release``). Those targets, the patches in
eco/, the ECO's layout scripts (flow/crx_core/eco_mask.tcl and
flow/crx_core/eco/) and its sign-off configurations
(signoff/crx_core_eco.toml, signoff/crx_chip_eco.toml) run at commit a96ef84.
From release 1.2 on, the bin mask is part of the sources and ``make signoff``
builds both levels from them.

.. list-table:: Folders of the repository
   :header-rows: 1
   :widths: 20 80

   * - folder
     - contents
   * - rtl/
     - SystemVerilog, one module per file
   * - model/
     - the Python reference model and the Murphi models
   * - tb/, tests/
     - the chip testbench, unit benches and their vectors (tests/cases,
       written by their generators)
   * - constraints/
     - SDC by level and mode
   * - flow/
     - floorplan, power grid, scan, placement, clock tree, routing, view and
       report scripts of each level
   * - verify/
     - the project's own checks: scan shift, reset X check, flat timing,
       power
   * - signoff/
     - sign-off configurations, the locked limits and the pending list
   * - views/
     - the committed text views of both levels, release 1.1's in views/eco
   * - eco/
     - release 1.1's ECO: the patches to the RTL, model and benches and its
       make files, which run at commit a96ef84
   * - runs/
     - the table of runs and a record of each run that decided something
   * - doc/
     - specification, interface, design review, integration notes, pad
       order and pictures
   * - tools/
     - everything that names the team's tools

Power
=====

The chip grid has rings on TopMetal1 and TopMetal2 joined to the VDD and VSS
pads, Metal1 rails, and straps of 6 um at a pitch of 60 um, vertical on
TopMetal1 and horizontal on TopMetal2. The two rings are 10 um wide and 5 um
apart, from 2 um outside the core to 0.76 um inside the pads' inner edge.
TopMetal1 is kept off crx_core, and
the TopMetal2 straps that cross it land on its TopMetal1 supply pins. Inside
crx_core, Metal5 straps over the SRAMs reach their Metal4 supply pins. The
static drop limit of 3% per rail is divided into 1.5% inside crx_core and 1.5%
in crx_chip.

.. list-table:: Power and IR drop
   :header-rows: 1
   :widths: 40 18 18 24

   * - figure
     - crx_core
     - crx_chip
     - run
   * - static IR drop on VDD, at most 1.5% each
     - 0.051%
     - 0.544%
     - sign-off ir, release_1_0
   * - total power, sign-off analysis
     - 66.89 mW
     - 86.96 mW
     - sign-off power, release_1_0
   * - full load, bench workload run, typical
     -
     - 92.4 mW
     - ``make power``, release_1_0
   * - idle, bench idle run, typical
     -
     - 13.4 mW
     - ``make power``, release_1_0

At full load the standard cells take 57.2 mW (20.1 mW of it in the clock
network), the SRAMs 17.8 mW and the pad cells 17.3 mW. At idle the pads take
8.4 mW and the standard cells 4.9 mW. The IR analysis is static with ideal
supplies at the VDD pads' TopMetal2 pins, leaves out the pads' own current,
and does not analyse IOVDD and IOVSS, which feed no logic cell.

Exit-criteria figures
=====================

The ADC figures are per lane, from the pad to the capture flops, and the
capture slack is given for the I flops on the rising edge and the Q flops on
the falling edge. The host port
delays run from the divider's clock pin to each pad, and each pin's range
covers its four arcs (rising and falling output from each clock edge). All
figures use extracted parasitics.

.. include:: exit_figures.rst

The flat core tree figures leave out the five root gate enable registers,
which sit on the ungated trunk by design. The power figures come from the
bench's idle and sustained workload runs at the typical corner. The table is
written by verify/exit_figures.py (``make exit-figures``) from the reports of
the run it names.

Routing tool row
================

The sign-off configuration of crx_chip limits signal routing to Metal1 to
Metal5. Its routing check counts the chip's 54 signal ports, which stand on
the bond pads' TopMetal2 as every bonded pad must, and so fails on them. This
failure is listed in the pending list as the tool row
crx_chip:routing:top_layer, and crx_chip therefore ends in SIGNOFF OPEN rather
than PASS. The row stays, because the ports cannot move off the bond pads.
It was tried again with version 1.6d of the sign-off command in release_1_0,
on release 1.1's chip in release_1_1b, on release 1.3's chip in
release_1_3, and on release 1.4's chip in release_1_4, with the same result.

flow/check_signal_layers.py stands in for the check. ``make
chip-signal-layers`` runs it on the routed chip DEF with Metal5 as the top
layer, and it fails on any routed wire or via of a signal or clock net above
Metal5, taking each via's top layer from the technology LEF and the DEF's own
vias. The ports are reported apart. Its test runs in the same target and
must fail on a copy of the DEF with a wire moved to TopMetal1 and on one with
a via it cannot read. On release_1_4 it passed, and no routed net of
crx_chip lies above Metal5.

Physical checks
===============

The sign-off command runs the kit's DRC deck without the kit's recommended
rules. One of them, TM2.bR, asks for 5.0 um between TopMetal2 lines where at
least one is wider than 5.0 um and the two run side by side for more than
50 um. In release 1.3 the VDD and VSS rings, 10 um wide, stood 3.0 um apart
and broke it on their south and north sides, at (1260.00, 332.26) and
(1260.00, 2185.22). From release 1.4 they stand 5.0 um apart (section
Power).

flow/check_wide_space.py checks TM2.bR on the filled chip GDS. It measures
the space on the merged TopMetal2 drawing layer, outside IND regions, with
shielding by shapes in between, and keeps each pair with an edge on a part
of the layer wider than 5.0 um. ``make chip-wide-space`` runs it, then its
eleven drawn cases (flow/test_check_wide_space.py), and ``make signoff`` runs
that target. On release 1.3's filled layout it fails with the two markers
above, and on release 1.4's it passes with none (runs/release_1_4.rst).

The check is the project's own because the kit's deck, run with its
recommended rules on by ``make chip-recommended`` (KLayout 0.30.8), reports
no TM2.bR marker on release 1.3's layout: it measures the layer against its
own wide part, and the shielding of that two-layer measurement hides the
pair; the same measurement without shielding finds it. The same probe
reports the kit's recommended rule Pad.fR, listed in `Known limits`_.

Release 1.4
===========

Release 1.4 sets crx_chip's VDD and VSS rings 5 um apart instead of 3 um,
for the kit's rule TM2.bR (section `Physical checks`_), and is laid out
again from crx_chip's floorplan. crx_core's layout, the RTL, pins, pad
order, die, registers and record format are those of release 1.3, and ID
still reads 0xC0A2. What changes for integration: the inner ring stands 2
um outside the core instead of 4 um, crx_chip's GDS, netlists and
parasitics are new, and its timing views differ from release 1.3's by a
few ps.

The run that built both levels from a clean checkout of commit a049096
and ran the sign-off command on each, release_1_4, is recorded in
runs/release_1_4.rst: crx_core SIGNOFF PASS, crx_chip SIGNOFF OPEN on its
routing tool row only, and ``make chip-wide-space`` passed with no marker.
In the release bars (``make release`` in the same clone) crx_core passed
and crx_chip failed only on that tool row, which the bars do not allow to
stay open.

Release 1.3
===========

Release 1.3 changes the sync start of the first detection after a reset and
is laid out again from the sources at both levels. Pins, pad order, die,
registers and the record format are those of release 1.2, and ID still reads
0xC0A2. What a host sees: a packet whose sync word begins in a lane's first
frames after capture is enabled or after a lane reset is replayed from frame
0 of the lane, which stands 8 x TAPS samples into the lane, at or before the
first sample of a sync word that begins there or later and up to 23 samples
into one that begins earlier. In release 1.2 such a replay could start up
to three frames later (in the bench at TAPS = 3, up to 19 ADC samples into
the sync word). Replays of every other packet are unchanged.

crx_core's and crx_chip's GDS, netlists, parasitics and hand-off views are
new. The run that built both levels from a clean checkout of commit 4c76cc8
and ran the sign-off command on each, release_1_3, is recorded in
runs/release_1_3.rst: crx_core SIGNOFF PASS, crx_chip SIGNOFF OPEN on its
routing tool row only. In the release bars (``make release`` in the same
clone) crx_core passed and crx_chip failed only on that tool row, which the
bars do not allow to stay open.

Release 1.2
===========

Release 1.2 changes three rules of the replays and is laid out again from
the sources at both levels. Pins, pad order, die, registers and the record
format are those of release 1.1, and ID still reads 0xC0A2. What a host sees:

- A replay sends its backlog in its first two records, so its second record
  usually follows the first at once and holds fewer than 64 samples; after
  that a record of 64 samples follows whenever 64 samples are available. A
  record shorter than 64 is therefore not always the last of its replay.
- A replay starts three frames earlier than in release 1.1, from 1 to 31 ADC
  samples before the first sample of the sync word, except in a lane's first
  frames after a reset (section Release 1.3).
- From the second cycle of a lane reset on, the lane's write index is 0, so
  an aborted record taken before the lane's first new frame carries live
  index 0.

crx_core's and crx_chip's GDS, netlists, parasitics and hand-off views are
new. crx_core's root clock gates are open while the core reset is held
(Euporie-CRX Specification, section Capture enable and disable), which a
host does not see. The run that built both levels and ran the sign-off
command on each, release_1_2b on commit 6bc9c23, is recorded in
runs/release_1_2b.rst: crx_core SIGNOFF PASS, crx_chip SIGNOFF OPEN on its
routing tool row only.

Release 1.1
===========

Release 1.1 adds three mask registers, BIN_MASK_0 to BIN_MASK_2 at 0x10 to
0x12, and the counter MASK_COUNT at 0x13, and ID reads 0xC0A2 (Euporie-CRX
Interface, section Registers; Euporie-CRX Specification, section Bin mask).
For integration nothing else changes: crx_chip's pins, pad order, die,
routing and netlist are release 1.0's, and crx_core's abstract, ports, pins
and outline are release 1.0's. The change is 706 cells added inside crx_core
in free sites (Euporie-CRX Specification, section Functional ECO of revision
1.1), so crx_core's GDS, netlist, parasitics and timing views are new, and
crx_chip's GDS is merged again with that block.

At commit a96ef84, ``make eco`` builds release 1.1 from a clean checkout into
build/eco and its hand-off views into build/eco/views (each checked by
``make eco-views-check``), and views/eco holds its committed text views. The sizes and checksums of release 1.1's views are in
runs/release_1_1.rst. In release_1_1b crx_core's ECO passed the release bars
(SIGNOFF PASS), and crx_chip's failed on two tool rows: the routing row above,
and crx_chip_eco:frozen, since the frozen check stops on a start layout equal
to the final one, which release 1.1's unchanged chip layout is by design.
``make eco-chip-frozen`` stands in for it: the chip's DEF, database,
netlist, constraints and parasitics equal release 1.0's byte for byte, and a
DEF with one cell moved is found.

Known limits
============

- ADC clocks more than 3% fast overrun the channelizer's window memory, and
  the chip does not flag it.
- With SYNC_LENGTH 24 and a record already on the host port, the fourth of
  four packets that start together ends with an aborted record, because its
  sync start would otherwise be overwritten before its first record is read.
- rst_n must not rise within an SPI frame, since the SPI domain has no reset
  synchronizer.
- Scan is checked for shift only. No capture patterns or fault coverage have
  been produced.
- crx_chip's timing views leave out the path exceptions with -through or -to,
  so they can be tighter than the chip. The netlists leave out cells without
  a signal pin (fill, I/O fillers, corners and the supply pads), as
  sign-off's do.
- The kit's recommended rule Pad.fR (metal leaves a pad opening for at
  least 7.0 um) is not met at the 72 bond pads: their metal reaches 3 um
  beyond the opening toward the pad cell, which joins it on Metal2. ``make
  chip-recommended`` reported 846 markers on release 1.4's filled layout,
  459 on Metal2, 72 on each of Metal3 to TopMetal1 and 99 on TopMetal2, as
  on release 1.3's. The bond pads are the flow platform's bondpad_70x70
  cells beside the kit's pad cells, as placed by the pad ring script; the
  sign-off command does not run this rule.

Open items
==========

- crx_chip:routing:top_layer, the tool row described in `Routing tool row`_.
- Mutants that survive the bench in release_1_4's draws: crx_core's 3 and 18
  and crx_chip's 5, 93 and 95, argued in runs/mutant_survivors.rst to change
  no output. No proof was run for them.
- The kit's extra rule decks are left out on crx_core, as at a release. They
  passed on crx_chip.

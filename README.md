# Euporie-CRX

Euporie-CRX is a 2.4 GHz Bluetooth capture receiver in IHP SG13G2. It takes three 8-bit DDR I/Q ADC
streams of 32 MHz each, splits each into 16 channels of 2 MHz with a polyphase filter bank and a
shared 16-point FFT, finds Bluetooth packets by their sync pattern in all 48 channels, keeps the last
128 frames of every channel in six ring memories, and replays up to four packets at twice real time
to a host FPGA over an 8-bit DDR port. Registers are reached over SPI. The core clock is 136 MHz.
The chip, crx_chip, has a full pad ring on a die of 2.52 mm and one hardened partition, crx_core,
which holds all ten SRAM macros.

![crx_chip drawn from its filled GDS](doc/img/crx_chip.png)

crx_chip as drawn from its filled and sealed GDS by `make chip-picture`: the pad ring and, inside
it, crx_core's rows of memories with the logic bands between them.

The design is described in [doc/specification.rst](doc/specification.rst), the pins, registers and
timing at the pins in [doc/interface.rst](doc/interface.rst), the pad order in
[doc/pad_order.rst](doc/pad_order.rst), and what chip integration needs, with the build targets, in
[doc/integration.rst](doc/integration.rst). The tools that run each step are named, with their
versions, in [tools/README.rst](tools/README.rst).

## Targets and results

Each figure names its run; the records are in runs/ (runs/runs.csv and a record of each deciding
run). Unless a row says otherwise, the figures come from release_1_0 (runs/release_1_0.rst):
`make signoff` from a clean checkout of c7daedf, the release commit, followed by the release bars
of both levels in the same clone. Its layouts give the same figures as make_signoff_2
(runs/make_signoff_2.rst) to the last digit. Layout figures are at the slow corner (1.08 V, 125 C)
with 5% OCV, and hold at the fast corner (1.32 V, -40 C), unless a row says otherwise.

| target (specification) | measured | run |
|---|---|---|
| core_clk 136 MHz, setup at slow, both modes | crx_core +0.389 ns, crx_chip +1.495 ns (sign-off); flat over both levels +0.442 ns | sign-off of each level; `make flat-timing` |
| hold at fast, both modes | crx_core +0.089 ns, crx_chip +0.020 ns (sign-off); flat +0.049 ns func and shift | same |
| core tree: insertion 3.5 ns from the pad, skew 0.7 ns, flat | 3.375 ns and 0.393 ns at slow, 1.537 ns and 0.130 ns at fast; crx_core's own tree 1.787 ns and 0.289 ns against its budget of 2.0 ns and 0.35 ns | `make flat-timing`; `make core-clocks` |
| ADC trees: insertion 3.5 ns, skew 0.5 ns, per lane | 1.91 to 2.52 ns and 0.16 to 0.18 ns at slow | `make chip-clocks` |
| ADC data pad-to-flop spread per lane 0.8 ns, both edges | 0.691 to 0.700 ns at slow, 0.283 to 0.287 ns at fast | same |
| ADC capture slack per lane, each edge, both corners | setup at least 1.507 ns, hold at least 1.017 ns | same |
| host port: nine output delays within 1.0 ns | 0.808 ns at slow, 0.520 ns at fast | same |
| SPI inputs timed as mode 0 | capture setup 3.230 ns and hold 0.582 ns at slow, 4.163 and 0.205 ns at fast | `make chip-spi-timing` |
| idle standard-cell power at most 15% of full load | 8.6% (4.91 mW against 57.25 mW at typical) | `make power` |
| square core at 53% utilization, computed flat | 52.77% on a core of 1820.16 x 1821.96 um (within 0.5 points) | `make flat-utilization` |
| die at most 6.36e6 um2 (goal of the limits) | 6.3504e6 um2, 2.52 mm a side | sign-off goals of crx_chip |
| signals on Metal1 to Metal5, grid on TopMetal1 and 2 | crx_core passes the routing check; crx_chip's routed nets stay within Metal5 (own check), its 54 ports sit on the bond pads' TopMetal2 (tool row) | sign-off routing; `make chip-signal-layers` |
| static IR drop 1.5% per level | crx_core 0.051%, crx_chip 0.544% | sign-off ir |
| crx_core's global route without overflow | 1 track on one Metal2 gcell edge, none after the stage's repair (618 before) | crx_core's flow; runs/core_channel_regions.rst |
| replay speed at least 2.0 (goal of the limits) | 2.05 | chip bench, workload run |
| cells: about 39,800 at TAPS 3 (planned size as corrected) | synthesis 36,888 (crx_core) and 2,916 (crx_chip) | sign-off size figures |
| mutants: 85% of 30 and 70% of 20 in control logic | crx_core's draw 28 of 30 and 17 of 20; crx_chip's 28 of 30 and 18 of 20 | sign-off mutants |
| coverage: 90% of lines and branches | crx_core 99.8% of lines and 99.2% of branches; crx_chip 99.9% and 99.1% | sign-off coverage |

### Exit-criteria figures

Written by `make exit-figures` from the reports of release_1_0 (also in doc/integration.rst);
the capture slack is given for the I flops on the rising edge and the Q flops on the falling edge.

<!-- written by verify/exit_figures.py from the reports of release_1_0 (c7daedf) -->
| figure | target | slow | fast | make target |
|---|---|---|---|---|
| lane 0 capture setup slack, rising edge, I | at least 0 | 1.759 ns | 1.886 ns | chip-clocks |
| lane 0 capture setup slack, falling edge, Q | at least 0 | 1.679 ns | 1.850 ns | chip-clocks |
| lane 0 capture hold slack, rising edge, I | at least 0 | 1.421 ns | 2.004 ns | chip-clocks |
| lane 0 capture hold slack, falling edge, Q | at least 0 | 1.583 ns | 2.071 ns | chip-clocks |
| lane 0 data pad-to-flop spread | at most 0.8 ns | 0.700 ns | 0.287 ns | chip-clocks |
| lane 1 capture setup slack, rising edge, I | at least 0 | 1.606 ns | 1.810 ns | chip-clocks |
| lane 1 capture setup slack, falling edge, Q | at least 0 | 1.507 ns | 1.767 ns | chip-clocks |
| lane 1 capture hold slack, rising edge, I | at least 0 | 1.627 ns | 2.101 ns | chip-clocks |
| lane 1 capture hold slack, falling edge, Q | at least 0 | 1.790 ns | 2.167 ns | chip-clocks |
| lane 1 data pad-to-flop spread | at most 0.8 ns | 0.691 ns | 0.283 ns | chip-clocks |
| lane 2 capture setup slack, rising edge, I | at least 0 | 2.125 ns | 2.032 ns | chip-clocks |
| lane 2 capture setup slack, falling edge, Q | at least 0 | 2.053 ns | 2.002 ns | chip-clocks |
| lane 2 capture hold slack, rising edge, I | at least 0 | 1.017 ns | 1.841 ns | chip-clocks |
| lane 2 capture hold slack, falling edge, Q | at least 0 | 1.162 ns | 1.898 ns | chip-clocks |
| lane 2 data pad-to-flop spread | at most 0.8 ns | 0.698 ns | 0.286 ns | chip-clocks |
| host_d[0] output delay |  | 7.584 to 7.876 ns | 2.942 to 3.310 ns | chip-clocks |
| host_d[1] output delay |  | 7.504 to 7.808 ns | 2.908 to 3.282 ns | chip-clocks |
| host_d[2] output delay |  | 7.498 to 7.789 ns | 2.911 to 3.281 ns | chip-clocks |
| host_d[3] output delay |  | 7.493 to 7.809 ns | 2.903 to 3.289 ns | chip-clocks |
| host_d[4] output delay |  | 7.446 to 7.691 ns | 2.880 to 3.246 ns | chip-clocks |
| host_d[5] output delay |  | 7.513 to 7.861 ns | 2.910 to 3.305 ns | chip-clocks |
| host_d[6] output delay |  | 7.315 to 7.884 ns | 2.835 to 3.313 ns | chip-clocks |
| host_d[7] output delay |  | 7.386 to 7.654 ns | 2.860 to 3.227 ns | chip-clocks |
| host_clk_out output delay |  | 7.299 to 8.107 ns | 2.824 to 3.344 ns | chip-clocks |
| host port spread of the nine delays | at most 1.0 ns | 0.808 ns | 0.520 ns | chip-clocks |
| lane 0 ADC tree insertion and skew | at most 3.5 and 0.5 ns | 2.117, 0.177 ns | 0.913, 0.072 ns | chip-clocks |
| lane 1 ADC tree insertion and skew | at most 3.5 and 0.5 ns | 1.907, 0.159 ns | 0.814, 0.068 ns | chip-clocks |
| lane 2 ADC tree insertion and skew | at most 3.5 and 0.5 ns | 2.524, 0.164 ns | 1.077, 0.066 ns | chip-clocks |
| core tree insertion and skew from the core_clk pad, flat | at most 3.5 and 0.7 ns | 3.375, 0.393 ns | 1.537, 0.130 ns | flat-timing |
| crx_core's own tree insertion and skew | at most 2.0 and 0.35 ns | 1.787, 0.289 ns | 0.774, 0.124 ns | core-clocks |
| idle and full-load standard-cell power, typical |  | 4.91 and 57.25 mW |  | power |
| idle over full-load standard-cell power | at most 15% | 8.6% |  | power |

## Status

Release 1.1 is commit a96ef84 (runs/release_1_1.rst): release 1.0 with the bin mask (BIN_MASK_0 to
BIN_MASK_2 and MASK_COUNT, ID 0xC0A2), made as a functional ECO of crx_core on release 1.0's final
database. In run release_1_1b, from a clean checkout of a96ef84, `make eco` built it, the project's
checks of `make eco-signoff` passed on its layouts, and at the release bars (`make eco-release`)
crx_core's ECO passed (SIGNOFF PASS, 30 passed) and crx_chip's failed only on its two tool rows,
routing top_layer and frozen, since a release allows nothing open. The sign-off run release_1_1
(clean clone of 3c5fdf0, whose sources, layout flow and sign-off configurations equal a96ef84's)
signed off crx_core's ECO with the kit's extra rule decks and left crx_chip's open on the same two
tool rows. The table of release 1.1's figures against release 1.0's is in runs/release_1_1.rst,
section Figures. The commits after a96ef84 change records and documents only.

Release 1.0 is commit c7daedf (runs/release_1_0.rst) and still builds: in release_1_1b, `make
signoff` on a96ef84 gave its verdicts and figures again (crx_core SIGNOFF PASS, crx_chip SIGNOFF
OPEN only on its routing tool row, 22 steps passed). The RTL is frozen (Euporie-CRX Specification,
section RTL freeze): a change to rtl/ needs a reason from a report, a review or a failing test,
written in its commit; release 1.1's changes are patches in eco/. What fails is in signoff/pending,
each row with its figure and cause.

Closed:
- Specification, interface document, design review table, Python reference model and two Murphi
  models of the arbiter; full RTL of both levels with all ten SRAM macros; the chip testbench with
  twelve runs.
- Constraints of both levels in both modes, the SPI inputs timed from the falling edge as mode 0.
- Synthesis, floorplans, placement, scan, clock trees, routing with a scripted ECO stage, fill and GDS
  of both levels. crx_chip's core is 1820.16 x 1821.96 um for 53% flat utilization on a die of
  2.52 mm; crx_core's band A is a placement region, and its own clock tree meets its budget.
- Hand-off views of both levels (`make views`, checked by `make views-check`, the text views
  committed in views/, sizes and checksums of all in runs/release_1_0.rst), the pad order
  (doc/pad_order.rst, `make pad-order-check`), the exit-criteria figures (doc/integration.rst) and
  the integration notes.
- Whole sign-off of both levels and the release bars in release_1_0, recorded in runs/signoff.csv.
- Release 1.1: the bin mask as patches to the RTL, model and bench in eco/ (the bench's new cases
  within the twelve runs), the ECO stage of crx_core (706 cells added in free sites, none of
  release 1.0's moved, resized or removed but fill, 67 scan flops shared among the four chains,
  runs/core_eco_mask.rst), release 1.1's crx_chip (release 1.0's routed chip unchanged, its GDS
  merged again), the hand-off views (views/eco), `make eco`, `make eco-signoff` and
  `make eco-release`. crx_core's ECO: SIGNOFF PASS in release_1_1 with the kit's extra rule decks
  (setup +0.389 ns, hold +0.088 ns, IR 0.050%; frozen: 706 cells added, none removed, resized or
  moved) and at the release bars in release_1_1b. Every project check passed on release 1.1's
  layouts in both runs (flat setup +0.441 ns and hold +0.049 ns, idle power 9.0%, utilization
  53.08%, all chains shifted).

Open:
- crx_chip:routing:top_layer and crx_chip_eco:routing:top_layer (tool rows): the routing check
  counts the chip's ports, which stand on the bond pads' TopMetal2; flow/check_signal_layers.py
  stands in and finds no routed net above Metal5. Tried again with the sign-off command's version
  1.6d in release_1_0 and release_1_1b: unchanged.
- crx_chip_eco:frozen (tool row): the frozen check stops on a start layout that equals the final
  one, and release 1.1's chip layout is release 1.0's unchanged by design; release 1.0's database
  as the start stops the check's reader (schema 0.139 against 0.129). `make eco-chip-frozen` stands
  in (the chip's DEF, database, netlist, constraints and parasitics equal release 1.0's byte for
  byte; a DEF with one cell moved is found). Tried again in release_1_1b: unchanged. So crx_chip's
  ECO is open on two tool rows, not on the routing row alone.
- crx_core's global route ends with one track of overflow on a single Metal2 gcell edge where the
  router reports free tracks (signoff/pending); four attempts are in runs/core_channel_regions.rst.
- Surviving mutants (runs/mutant_survivors.rst, run mut13 on e1f9275): crx_core's 3 and 18 and
  crx_chip's 4 and control 92 and 94 are argued to change no output, and no proof settles them.
  The cases for crx_core's control 98, 105 and 107 and crx_chip's 0 now catch them, so crx_core's
  draws stand at 28 of 30 and 20 of 20, crx_chip's at 29 of 30 and 18 of 20. The test_mode case
  for crx_core's 98 enables capture in test_mode, which the specification does not list as a use.
- The kit's extra rule decks are left out on release 1.0's crx_core; they passed on release 1.1's
  ECO'd crx_core in release_1_1 (2 h 35 min of the sign-off's drc check), and on crx_chip. The
  release bars leave them out on crx_core, as the command does at a release of over 10,000 cells.

Known limits of the design are listed in doc/integration.rst.

## Use

    make ci          # the landing test (models, unit benches, sign-off of the sources of releases 1.0 and 1.1, crx_core through placement, early sign-off, documents)
    make signoff     # every level from a clean checkout to GDS and views, the sign-off command on each, and the project's own checks
    make views       # the hand-off views of both levels into build/views; make views-check reads them back
    make release     # after make signoff in the same checkout: the views' sizes and checksums, then the release bars of each level
    make eco-bench   # release 1.1: the patches in eco/ applied to a copy in build/eco/src, and the chip bench on it
    make eco-core    # release 1.1: the functional ECO stage on release 1.0's final crx_core, into build/eco/core
    make eco         # release 1.1 from a clean checkout: release 1.0's layouts, the ECO, release 1.1's chip and views
    make eco-signoff # after make eco: the sign-off command on both ECO configurations and the project's checks
    make eco-release # after make eco: release 1.1's views' sizes and checksums, then the release bars of both ECO configurations

A whole `make signoff` takes about 100 minutes on eight threads (release_1_0); `SIGNOFF_ARGS=--record` renews
runs/signoff.csv. The other targets and the folders of the repository are listed in
doc/integration.rst, section Building from the repository.

## Tools needed

The sign-off command `signoff`, which is the project's sign-off (only SIGNOFF PASS is signed off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`), Verilator,
KLayout with its Python module, ImageMagick, Python 3 with NumPy and docutils, and rumur for the
Murphi models. The team's synthesis, layout, simulation and equivalence tools are named in
tools/README.rst.

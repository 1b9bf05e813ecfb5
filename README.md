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
run). Unless a row says otherwise, the figures come from release_1_2 (runs/release_1_2.rst):
`make signoff SIGNOFF_ARGS=--record` from a clean checkout of 6c27e79, with an empty build folder
and HOME. Layout figures are at the slow corner (1.08 V, 125 C) with 5% OCV, and hold at the fast
corner (1.32 V, -40 C), unless a row says otherwise.

| target (specification) | measured | run |
|---|---|---|
| core_clk 136 MHz, setup at slow, both modes | crx_core +0.263 ns, crx_chip +1.287 ns (sign-off); flat over both levels +0.725 ns | sign-off of each level; `make flat-timing` |
| hold at fast, both modes | crx_core +0.082 ns, crx_chip +0.015 ns (sign-off); flat +0.043 ns func and shift | same |
| core tree: insertion 3.5 ns from the pad, skew 0.7 ns, flat | 3.474 ns and 0.362 ns at slow, 1.526 ns and 0.182 ns at fast; crx_core's own tree 1.659 ns and 0.345 ns against its budget of 2.0 ns and 0.35 ns | `make flat-timing`; `make core-clocks` |
| ADC trees, data spread, capture slack, host port spread, SPI | every figure within its target, at both corners | exit-criteria table below; `make chip-clocks chip-spi-timing` |
| idle standard-cell power at most 15% of full load | 9.8% (5.40 mW against 54.90 mW at typical) | `make power` |
| square core at 53% utilization, computed flat | 53.02% on a core of 1820.16 x 1821.96 um (within 0.5 points) | `make flat-utilization` |
| die at most 6.36e6 um2 (goal of the limits) | 6.3504e6 um2, 2.52 mm a side | sign-off goals of crx_chip |
| signals on Metal1 to Metal5, grid on TopMetal1 and 2 | crx_core passes the routing check; crx_chip's routed nets stay within Metal5 (own check), its 54 ports sit on the bond pads' TopMetal2 (tool row) | sign-off routing; `make chip-signal-layers` |
| static IR drop 1.5% per level | both levels pass the sign-off ir check | sign-off ir |
| crx_core's global route without overflow | 2 tracks on two gcell edges, detailed routing clean (missed, pending) | crx_core's flow |
| replay speed at least 2.0 (goal of the limits) | 2.00: the lower of the workload rounds (2.05) and the staggered arrangements (2.00) | chip bench, workload run |
| cells (planned size about 39,800) | synthesis 38,416 (crx_core) and 2,915 (crx_chip) | sign-off size figures |
| mutants: 85% of 30 and 70% of 20 in control logic | both levels pass the mutants check; survivors listed under Open | sign-off mutants |
| coverage: 90% of lines and branches | both levels pass | sign-off coverage |

### Exit-criteria figures

Written by `make exit-figures` from the reports of release_1_2 (also in doc/integration.rst);
the capture slack is given for the I flops on the rising edge and the Q flops on the falling edge.

<!-- written by verify/exit_figures.py from the reports of release_1_2 (6c27e79) -->
| figure | target | slow | fast | make target |
|---|---|---|---|---|
| lane 0 capture setup slack, rising edge, I | at least 0 | 2.150 ns | 2.042 ns | chip-clocks |
| lane 0 capture setup slack, falling edge, Q | at least 0 | 1.991 ns | 1.977 ns | chip-clocks |
| lane 0 capture hold slack, rising edge, I | at least 0 | 1.001 ns | 1.834 ns | chip-clocks |
| lane 0 capture hold slack, falling edge, Q | at least 0 | 1.246 ns | 1.932 ns | chip-clocks |
| lane 0 data pad-to-flop spread | at most 0.8 ns | 0.698 ns | 0.286 ns | chip-clocks |
| lane 1 capture setup slack, rising edge, I | at least 0 | 1.485 ns | 1.763 ns | chip-clocks |
| lane 1 capture setup slack, falling edge, Q | at least 0 | 1.409 ns | 1.727 ns | chip-clocks |
| lane 1 capture hold slack, rising edge, I | at least 0 | 1.775 ns | 2.160 ns | chip-clocks |
| lane 1 capture hold slack, falling edge, Q | at least 0 | 1.885 ns | 2.207 ns | chip-clocks |
| lane 1 data pad-to-flop spread | at most 0.8 ns | 0.695 ns | 0.285 ns | chip-clocks |
| lane 2 capture setup slack, rising edge, I | at least 0 | 2.137 ns | 2.058 ns | chip-clocks |
| lane 2 capture setup slack, falling edge, Q | at least 0 | 2.037 ns | 2.019 ns | chip-clocks |
| lane 2 capture hold slack, rising edge, I | at least 0 | 0.993 ns | 1.804 ns | chip-clocks |
| lane 2 capture hold slack, falling edge, Q | at least 0 | 1.201 ns | 1.888 ns | chip-clocks |
| lane 2 data pad-to-flop spread | at most 0.8 ns | 0.694 ns | 0.284 ns | chip-clocks |
| host_d[0] output delay |  | 7.966 to 8.320 ns | 3.104 to 3.498 ns | chip-clocks |
| host_d[1] output delay |  | 7.852 to 8.129 ns | 3.063 to 3.427 ns | chip-clocks |
| host_d[2] output delay |  | 7.884 to 8.366 ns | 3.075 to 3.518 ns | chip-clocks |
| host_d[3] output delay |  | 7.778 to 8.101 ns | 3.032 to 3.413 ns | chip-clocks |
| host_d[4] output delay |  | 7.879 to 8.146 ns | 3.066 to 3.431 ns | chip-clocks |
| host_d[5] output delay |  | 7.691 to 8.127 ns | 2.994 to 3.425 ns | chip-clocks |
| host_d[6] output delay |  | 7.633 to 8.032 ns | 2.973 to 3.389 ns | chip-clocks |
| host_d[7] output delay |  | 7.669 to 7.948 ns | 2.977 to 3.354 ns | chip-clocks |
| host_clk_out output delay |  | 7.614 to 8.353 ns | 2.948 to 3.452 ns | chip-clocks |
| host port spread of the nine delays | at most 1.0 ns | 0.752 ns | 0.570 ns | chip-clocks |
| lane 0 ADC tree insertion and skew | at most 3.5 and 0.5 ns | 2.545, 0.258 ns | 1.086, 0.104 ns | chip-clocks |
| lane 1 ADC tree insertion and skew | at most 3.5 and 0.5 ns | 1.763, 0.121 ns | 0.758, 0.054 ns | chip-clocks |
| lane 2 ADC tree insertion and skew | at most 3.5 and 0.5 ns | 2.539, 0.208 ns | 1.110, 0.085 ns | chip-clocks |
| core tree insertion and skew from the core_clk pad, flat | at most 3.5 and 0.7 ns | 3.474, 0.362 ns | 1.526, 0.182 ns | flat-timing |
| crx_core's own tree insertion and skew | at most 2.0 and 0.35 ns | 1.659, 0.345 ns | 0.746, 0.174 ns | core-clocks |
| idle and full-load standard-cell power, typical |  | 5.40 and 54.90 mW |  | power |
| idle over full-load standard-cell power | at most 15% | 9.8% |  | power |

## Status

Release 1.2 is commit 6c27e79 (runs/release_1_2.rst). It mends three faults of the replays: four
replays granted close together replayed below twice real time (a replay now sends its backlog in
its first two records, and the framer serves the highest credit first), a replay started up to 23
samples into the first sync symbol (the sync start is three frames earlier), and an aborted record
taken after a lane reset carried the old write index (the index clears while the lane reset is
held). The bin mask of release 1.1 is now part of the sources, and both levels are laid out again
from them as a new run. The commits after 6c27e79 change records and documents only.

In release_1_2, `make signoff` from a clean checkout of 6c27e79 (64 min, 21 of 22 steps passed):
- crx_core: SIGNOFF PASS, 28 passed (setup +0.263 ns, hold +0.082 ns).
- crx_chip: SIGNOFF FAIL, 28 passed, open on its routing tool row and **failed on gatesim**: 9 of
  its 24 gate-level runs of the chip's synthesized netlist fail from random start values (seed1),
  the register file's counters reading non-zero after reset. The cause is not yet found, so
  crx_chip is not signed off. Every project check passed.
- CI (.ci/run with an empty HOME) passed 10 of 10 on a clean clone of 6c27e79 in 18 min 38 s.

Release 1.1's functional ECO (eco/, flow/crx_core/eco_mask.tcl, flow/crx_core/eco/,
signoff/crx_core_eco.toml, signoff/crx_chip_eco.toml and the make targets eco, eco-signoff and
eco-release) stays in the tree outside the build and CI and runs at commit a96ef84 (runs/
release_1_1.rst). Release 1.0 is commit c7daedf. What fails is in signoff/pending, each row with
its figure and cause.

Closed:
- Specification, interface document, design review table (with rows R21 to R24 from the review
  of release 1.2's replay rules), Python reference model and two Murphi models of the arbiter;
  full RTL of both levels with all ten SRAM macros; the chip testbench with twelve runs.
- Constraints of both levels in both modes; synthesis, floorplans, placement, scan, clock trees,
  routing with a scripted ECO stage, fill and GDS of both levels; hand-off views (`make views`,
  text views committed in views/), pad order and exit-criteria figures.
- The three replay faults, each with a bench case that fails on the sources before the mend
  (staggered part of workload: 1.52 before, 2.00 after; sync_start part of channelizer: 52 of 96
  late before, none after; reset_live part of resets: live index 39 before, 0 after),
  runs/replay_catch_up.rst.

Open:
- crx_chip:gatesim (above): not signed off; the failing runs and their logs are listed in
  runs/release_1_2.rst.
- crx_chip:routing:top_layer (tool row): the routing check counts the chip's ports on the bond
  pads' TopMetal2; flow/check_signal_layers.py stands in and finds no routed net above Metal5.
- crx_core's global route ends with 2 tracks of overflow on two gcell edges with free tracks
  (signoff/pending); detailed routing is clean.
- Surviving mutants of the new draws: crx_core's 3 and 18 (the same two as release 1.0's,
  argued in runs/mutant_survivors.rst to change no output); crx_chip's 1, 5, 93 and 95, which
  have no better test yet. Both levels meet the mutant limits.
- The kit's extra rule decks are left out on crx_core, as the command does at over 10,000 cells.
- The release bars (`make release`) were not run on release 1.2.

Known limits of the design are listed in doc/integration.rst.

## Use

    make ci          # the landing test (models, unit benches, sign-off of the sources, crx_core through placement, early sign-off, documents, power-up runs)
    make signoff     # every level from a clean checkout to GDS and views, the sign-off command on each, and the project's own checks
    make views       # the hand-off views of both levels into build/views; make views-check reads them back
    make release     # after make signoff in the same checkout: the views' sizes and checksums, then the release bars of each level
    make bench       # the chip bench alone
    make powerup     # the idle and spi runs from 16 random start states each

A whole `make signoff` takes about 64 minutes on eight threads (release_1_2); `SIGNOFF_ARGS=--record`
renews runs/signoff.csv. The other targets and the folders of the repository are listed in
doc/integration.rst, section Building from the repository.

## Tools needed

The sign-off command `signoff`, which is the project's sign-off (only SIGNOFF PASS is signed off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`), Verilator,
KLayout with its Python module, ImageMagick, Python 3 with NumPy and docutils, and rumur for the
Murphi models. The team's synthesis, layout, simulation and equivalence tools are named in
tools/README.rst.

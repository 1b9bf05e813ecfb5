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
run). Unless a row says otherwise, the figures come from release_1_4 (runs/release_1_4.rst):
`make signoff SIGNOFF_ARGS=--record` from a clean checkout of a049096, with an empty build folder
and HOME. Layout figures are at the slow corner (1.08 V, 125 C) with 5% OCV, and hold at the fast
corner (1.32 V, -40 C), unless a row says otherwise.

| target (specification) | measured | run |
|---|---|---|
| core_clk 136 MHz, setup at slow, both modes | crx_core +0.687 ns, crx_chip +1.326 ns (sign-off); flat over both levels +0.685 ns | sign-off of each level; `make flat-timing` |
| hold at fast, both modes | crx_core +0.101 ns, crx_chip +0.029 ns (sign-off); flat +0.065 ns func and shift | same |
| core tree: insertion 3.5 ns from the pad, skew 0.7 ns, flat | 3.445 ns and 0.475 ns at slow, 1.460 ns and 0.177 ns at fast; crx_core's own tree 1.816 ns and 0.321 ns against its budget of 2.0 ns and 0.35 ns | `make flat-timing`; `make core-clocks` |
| ADC trees, data spread, capture slack, host port spread, SPI | every figure within its target, at both corners | exit-criteria table below; `make chip-clocks chip-spi-timing` |
| idle standard-cell power at most 15% of full load | 9.1% (5.25 mW against 57.75 mW at typical) | `make power` |
| square core at 53% utilization, computed flat | 53.30% on a core of 1820.16 x 1821.96 um (within 0.5 points) | `make flat-utilization` |
| die at most 6.36e6 um2 (goal of the limits) | 6.3504e6 um2, 2.52 mm a side | sign-off goals of crx_chip |
| signals on Metal1 to Metal5, grid on TopMetal1 and 2 | crx_core passes the routing check; crx_chip's routed nets stay within Metal5 (own check), its 54 ports sit on the bond pads' TopMetal2 (tool row) | sign-off routing; `make chip-signal-layers` |
| static IR drop 1.5% per level | both levels pass the sign-off ir check | sign-off ir |
| the kit's rule TM2.bR: 5.0 um beside a TopMetal2 line wider than 5.0 um over more than 50 um | 0 markers on crx_chip's filled GDS (own check; release_1_3's layout: 2, on its supply rings) | `make chip-wide-space` |
| crx_core's global route without overflow | 2 tracks over on two Metal2 gcell edges at its west edge; detailed routing clean (pending list) | crx_core's flow |
| replay speed at least 2.0 (goal of the limits) | 2.00: the lower of the workload rounds (2.05) and the staggered arrangements (2.00) | chip bench, workload run |
| cells (planned size about 39,800) | synthesis 37,659 (crx_core) and 2,908 (crx_chip) | sign-off size figures |
| mutants: 85% of 30 and 70% of 20 in control logic | crx_core 28 of 30 and 20 of 20, crx_chip 29 of 30 and 18 of 20; survivors listed under Open | sign-off mutants |
| coverage: 90% of lines and branches | both levels pass | sign-off coverage |

### Exit-criteria figures

Written by `make exit-figures` from the reports of release_1_4 (also in doc/integration.rst);
the capture slack is given for the I flops on the rising edge and the Q flops on the falling edge.

<!-- written by verify/exit_figures.py from the reports of release_1_4 (a049096) -->
| figure | target | slow | fast | make target |
|---|---|---|---|---|
| lane 0 capture setup slack, rising edge, I | at least 0 | 1.694 ns | 1.865 ns | chip-clocks |
| lane 0 capture setup slack, falling edge, Q | at least 0 | 1.618 ns | 1.830 ns | chip-clocks |
| lane 0 capture hold slack, rising edge, I | at least 0 | 1.553 ns | 2.047 ns | chip-clocks |
| lane 0 capture hold slack, falling edge, Q | at least 0 | 1.636 ns | 2.087 ns | chip-clocks |
| lane 0 data pad-to-flop spread | at most 0.8 ns | 0.695 ns | 0.285 ns | chip-clocks |
| lane 1 capture setup slack, rising edge, I | at least 0 | 1.368 ns | 1.712 ns | chip-clocks |
| lane 1 capture setup slack, falling edge, Q | at least 0 | 1.309 ns | 1.684 ns | chip-clocks |
| lane 1 capture hold slack, rising edge, I | at least 0 | 1.906 ns | 2.212 ns | chip-clocks |
| lane 1 capture hold slack, falling edge, Q | at least 0 | 1.982 ns | 2.250 ns | chip-clocks |
| lane 1 data pad-to-flop spread | at most 0.8 ns | 0.694 ns | 0.284 ns | chip-clocks |
| lane 2 capture setup slack, rising edge, I | at least 0 | 2.090 ns | 2.028 ns | chip-clocks |
| lane 2 capture setup slack, falling edge, Q | at least 0 | 2.073 ns | 2.018 ns | chip-clocks |
| lane 2 capture hold slack, rising edge, I | at least 0 | 1.049 ns | 1.841 ns | chip-clocks |
| lane 2 capture hold slack, falling edge, Q | at least 0 | 1.153 ns | 1.887 ns | chip-clocks |
| lane 2 data pad-to-flop spread | at most 0.8 ns | 0.695 ns | 0.285 ns | chip-clocks |
| host_d[0] output delay |  | 7.190 to 7.608 ns | 2.779 to 3.199 ns | chip-clocks |
| host_d[1] output delay |  | 7.218 to 7.490 ns | 2.792 to 3.163 ns | chip-clocks |
| host_d[2] output delay |  | 7.175 to 7.488 ns | 2.776 to 3.161 ns | chip-clocks |
| host_d[3] output delay |  | 7.108 to 7.513 ns | 2.752 to 3.168 ns | chip-clocks |
| host_d[4] output delay |  | 7.066 to 7.640 ns | 2.736 to 3.215 ns | chip-clocks |
| host_d[5] output delay |  | 7.088 to 7.481 ns | 2.735 to 3.153 ns | chip-clocks |
| host_d[6] output delay |  | 6.926 to 7.274 ns | 2.680 to 3.075 ns | chip-clocks |
| host_d[7] output delay |  | 6.902 to 7.293 ns | 2.672 to 3.081 ns | chip-clocks |
| host_clk_out output delay |  | 7.329 to 7.585 ns | 2.802 to 3.196 ns | chip-clocks |
| host port spread of the nine delays | at most 1.0 ns | 0.738 ns | 0.543 ns | chip-clocks |
| lane 0 ADC tree insertion and skew | at most 3.5 and 0.5 ns | 1.983, 0.112 ns | 0.870, 0.053 ns | chip-clocks |
| lane 1 ADC tree insertion and skew | at most 3.5 and 0.5 ns | 1.632, 0.099 ns | 0.705, 0.047 ns | chip-clocks |
| lane 2 ADC tree insertion and skew | at most 3.5 and 0.5 ns | 2.485, 0.114 ns | 1.075, 0.051 ns | chip-clocks |
| core tree insertion and skew from the core_clk pad, flat | at most 3.5 and 0.7 ns | 3.445, 0.475 ns | 1.460, 0.177 ns | flat-timing |
| crx_core's own tree insertion and skew | at most 2.0 and 0.35 ns | 1.816, 0.321 ns | 0.778, 0.130 ns | core-clocks |
| idle and full-load standard-cell power, typical |  | 5.25 and 57.75 mW |  | power |
| idle over full-load standard-cell power | at most 15% | 9.1% |  | power |

## Status

Release 1.4 is commit a049096 (runs/release_1_4.rst); the commits after it change documents and
records only. It sets crx_chip's VDD and VSS rings, 10 um wide, 5 um apart instead of 3 um, so that
their TopMetal2 sides keep the kit's rule TM2.bR (5.0 um beside a line wider than 5.0 um over a
run of more than 50 um), which the sign-off command's DRC does not run. flow/check_wide_space.py
checks that rule on the filled chip GDS (`make chip-wide-space`, a step of `make signoff`): it
fails on release 1.3's layout with the two markers of the rings, at (1260.00, 332.26) and
(1260.00, 2185.22), and passes on release 1.4's. crx_chip is laid out again from its floorplan;
crx_core, the RTL, pins, pad order and registers are release 1.3's, and ID still reads 0xC0A2.

In release_1_4, `make signoff SIGNOFF_ARGS=--record` from a clean checkout of a049096 (64 min, 23
of 23 steps passed):
- crx_core: SIGNOFF PASS, 28 passed (setup +0.687 ns, hold +0.101 ns).
- crx_chip: SIGNOFF OPEN, 29 passed, open only on its routing tool row (setup +1.326 ns, hold
  +0.029 ns). All 96 of its gate-level runs pass.
- Every project check passed, chip-wide-space among them (0 markers).
- Release bars (`make release` in the same clone): crx_core SIGNOFF PASS (29 passed,
  record 20 of 20); crx_chip SIGNOFF FAIL only on its routing tool row, which the bars do not allow
  to stay open (30 passed, record 21 of 21); 54 min.
- CI (.ci/run with an empty HOME) passed 11 of 11 on a clean clone of a049096 in 33 min, and on a
  clean clone of 61fffa4, which holds the records of release_1_4, in 25 min; the commits after
  61fffa4 change the README and the integration notes only, and the documents check passes on
  them.

Release 1.3 is commit 4c76cc8 (runs/release_1_3.rst); the commits after it change documents and
records only. Its detection pipes give the first detection of a symbol phase after capture is
enabled or after a lane reset the sync start frame 0, so that a packet whose sync word begins in a
lane's first frames is replayed from frame 0 of the lane, which stands 8 x TAPS samples into the
lane, at or before the first sample of a sync word that begins there or later and up to 23 samples
into one that begins earlier (Euporie-CRX Specification, section Correlator). The channelizer
run's part sync_first fails on the sources before the mend (19 of 96 first records late by 5 to 19
samples) and passes after it, and the detection unit vectors, generated again from the reference
model, fail 4 of 6 cases on the sources before the mend. Both levels are laid out again from these
sources as a new run. In release_1_3, `make signoff` from a clean checkout of 4c76cc8 passed 22 of
22 steps: crx_core SIGNOFF PASS, crx_chip SIGNOFF OPEN only on its routing tool row; in the release
bars crx_core passed and crx_chip failed only on that row.

Release 1.2 is commit 6bc9c23 (runs/release_1_2b.rst). It mends three faults of the replays: four
replays granted close together replayed below twice real time (a replay now sends its backlog in
its first two records, and the framer serves the highest credit first), a replay started up to 23
samples into the first sync symbol (the sync start is three frames earlier), and an aborted record
taken after a lane reset carried the old write index (the index clears while the lane reset is
held). crx_core's root clock gates are now open while the core reset is held, which mended the
gate-level runs of release_1_2 that failed from random start values. The bin mask of release 1.1
is part of the sources, and both levels are laid out again from them as a new run.

In release_1_2b, `make signoff` from a clean checkout of 6bc9c23 passed 22 of 22 steps: crx_core
SIGNOFF PASS, crx_chip SIGNOFF OPEN only on its routing tool row.

Release 1.1's functional ECO (eco/, flow/crx_core/eco_mask.tcl, flow/crx_core/eco/,
signoff/crx_core_eco.toml, signoff/crx_chip_eco.toml and the make targets eco, eco-signoff and
eco-release) stays in the tree outside the build and CI and runs at commit a96ef84 (runs/
release_1_1.rst). Release 1.0 is commit c7daedf. What stays open is in signoff/pending, each row
with its figure and cause.

Closed:
- Specification, interface document, design review table (with rows R21 to R24 from the review
  of release 1.2's replay rules), Python reference model and two Murphi models of the arbiter;
  full RTL of both levels with all ten SRAM macros; the chip testbench with twelve runs, and the
  power-up runs (idle and spi from 16 random start states each).
- Constraints of both levels in both modes; synthesis, floorplans, placement, scan, clock trees,
  routing with a scripted ECO stage, fill and GDS of both levels; hand-off views (`make views`,
  text views committed in views/), pad order and exit-criteria figures.
- The three replay faults, each with a bench case that fails on the sources before the mend
  (staggered part of workload: 1.52 before, 2.00 after; sync_start part of channelizer: 52 of 96
  late before, none after; reset_live part of resets: live index 39 before, 0 after),
  runs/replay_catch_up.rst.
- crx_chip's gate-level runs from random start values (make powerup: 6 of 32 fail before the root
  gate change, none after), runs/release_1_2b.rst.
- The first sync start after capture on or a lane reset (part sync_first of channelizer: 19 of
  96 first records late before, none after; detection unit vectors: 4 of 6 cases fail before),
  runs/release_1_3.rst.
- The kit's rule TM2.bR on crx_chip's supply rings (make chip-wide-space: 2 markers on release
  1.3's layout, none on release 1.4's), runs/release_1_4.rst.

Open:
- crx_core's global route of release 1.3's sources ends with 2 tracks of overflow on two Metal2
  gcell edges at its west edge; detailed routing ends clean (signoff/pending).
- crx_chip:routing:top_layer (tool row): the routing check counts the chip's ports on the bond
  pads' TopMetal2; flow/check_signal_layers.py stands in and finds no routed net above Metal5.
  Tried again with the command's version 1.6d in release_1_4: unchanged.
- Surviving mutants: crx_core's 3 and 18 and crx_chip's 5, 93 and 95, argued in
  runs/mutant_survivors.rst to change no output (no proof run). Chip mutant 1 of release_1_2 is
  now caught by the ring run's age trials.
- The kit's extra rule decks are left out on crx_core, as the command does at over 10,000 cells.
- Release bars of crx_chip (release_1_4): SIGNOFF FAIL only on its routing tool row, which the
  bars do not allow to stay open; crx_core passes them.
- The kit's recommended rule Pad.fR, which the sign-off command does not run: `make
  chip-recommended` finds 846 markers at the 72 bond pads, whose metal reaches 3 um beyond the pad
  opening where the rule asks for 7 um (Euporie-CRX Integration Notes, section Known limits). Not
  mended.
- The kit's DRC deck with its recommended rules, as run here (KLayout 0.30.8), reports no TM2.bR
  marker even on release 1.3's rings, so flow/check_wide_space.py stands in for it.
- No bench case places a sync word less than 8 x TAPS samples into a lane, where its replay
  starts from frame 0 up to 23 samples into it; that bound rests on the Correlator section's
  reasoning, not on a run.

Known limits of the design are listed in doc/integration.rst.

## Use

    make ci          # the landing test (models, unit benches, sign-off of the sources, crx_core through placement, early sign-off, documents, power-up runs)
    make signoff     # every level from a clean checkout to GDS and views, the sign-off command on each, and the project's own checks
    make views       # the hand-off views of both levels into build/views; make views-check reads them back
    make release     # after make signoff in the same checkout: the views' sizes and checksums, then the release bars of each level
    make bench       # the chip bench alone
    make powerup     # the idle and spi runs from 16 random start states each

A whole `make signoff` takes about 64 minutes on eight threads (release_1_4); `SIGNOFF_ARGS=--record`
renews runs/signoff.csv. The other targets and the folders of the repository are listed in
doc/integration.rst, section Building from the repository.

## Tools needed

The sign-off command `signoff`, which is the project's sign-off (only SIGNOFF PASS is signed off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`), Verilator,
KLayout with its Python module, ImageMagick, Python 3 with NumPy and docutils, and rumur for the
Murphi models. The team's synthesis, layout, simulation and equivalence tools are named in
tools/README.rst.

# Euporie-CRX

Euporie-CRX is a 2.4 GHz Bluetooth capture receiver in IHP SG13G2. It takes three 8-bit DDR I/Q ADC
streams of 32 MHz each, splits each into 16 channels of 2 MHz with a polyphase filter bank and a shared
16-point FFT, finds Bluetooth packets by their sync pattern in all 48 channels, keeps the last 128 frames
of every channel in six ring memories, and replays up to four packets at twice real time to a host FPGA
over an 8-bit DDR port. Registers are reached over SPI. The core clock is 136 MHz. The chip has a full
pad ring and one hardened partition, crx_core, which holds all ten SRAM macros.

![crx_core after routing](doc/img/crx_core_routed.png)

![crx_chip after routing](doc/img/crx_chip_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the pins and registers are in
[doc/interface.rst](doc/interface.rst), and the faults found in the plan with their fixes are in
[doc/design_review.rst](doc/design_review.rst). The tools that run each step, and their versions, are
listed in [tools/README.rst](tools/README.rst).

## Targets and results

Each figure names the run that made it; the run records are in runs/ (one table, runs/runs.csv, and a
record of each deciding run). Layout figures are at the slow corner (1.08 V, 125 C) with 5% OCV unless
the row says otherwise, and hold at the fast corner (1.32 V, -40 C). Unless a row says otherwise, the
figures come from `make signoff` on a clean checkout of f01873c (runs/make_signoff_1.rst).

| target (specification) | measured | run |
|---|---|---|
| core_clk 136 MHz, setup at slow, both modes | crx_core +0.754 ns, crx_chip +1.417 ns (sign-off slack); flat over both levels +0.760 ns func, +14.3 ns shift | sign-off of each level; `make flat-timing` |
| hold at fast, both modes | crx_core +0.065 ns, crx_chip +0.087 ns (sign-off); flat +0.113 ns func, +0.094 ns shift | same |
| core tree: insertion 3.5 ns from the pad, skew 0.7 ns, flat | 3.19 ns and 0.39 ns at slow, 1.40 ns and 0.19 ns at fast (the five root-gate enable registers, on the trunk by design, left out); crx_core's own budget of 0.35 ns is missed at 0.367 ns | `make flat-timing`; `make core-clocks` |
| ADC trees: insertion 3.5 ns, skew 0.5 ns, per lane | insertion 1.75 to 2.38 ns, skew 0.02 to 0.14 ns at slow (0.76 to 1.03 ns and 0.02 to 0.06 ns at fast) | `make chip-clocks` (extracted parasitics) |
| ADC data pad-to-flop spread per lane 0.8 ns, both edges | 0.69 to 0.70 ns at slow, 0.28 to 0.29 ns at fast | same |
| ADC capture slack per lane, both corners | setup 1.39 ns, hold 1.16 ns at worst | same |
| host port: nine output delays within 1.0 ns | 0.68 ns at slow, 0.53 ns at fast | same |
| idle standard-cell power at most 15% of full load | 8.9% (5.18 mW against 58.1 mW at typical) | `make power` |
| square core at 53% utilization, computed flat | 54.2% (missed, see signoff/pending) | `make flat-utilization` |
| signals on Metal1 to Metal5, grid on TopMetal1 and 2 | crx_core passes the routing check; crx_chip's routed nets stay within Metal5 (own check) while its 54 ports sit on the bond pads' TopMetal2 (tool row in signoff/pending) | sign-off routing; `make chip-signal-layers` |
| static IR drop 1.5% per level | crx_core 0.03%, crx_chip 0.72% | sign-off ir |
| density of the kit's fill rules | all pass on the filled chip (Activ 36.3%, GatPoly 17.7% on a trial copy) | sign-off drc of crx_chip |
| replay speed at least 2.0 (goal of the limits) | 2.05 | chip bench, workload run |
| about 32,000 cells with TAPS 3 or 4 | TAPS 3; synthesis 36,888 (crx_core) and 2,911 (crx_chip) | sign-off size figures |
| mutants: 85% of 30 and 70% of 20 in control logic | crx_core's draw 26 of 30 and 15 of 20; crx_chip's 27 of 30 and 15 of 20 | sign-off mutants |
| coverage: 90% of lines and branches | 99.7% of lines, 99.0% of branches (crx_core); 99.7% and 98.9% (crx_chip) | sign-off coverage |

## Status

crx_core is signed off: the sign-off command ends in SIGNOFF PASS on the layout of f01873c, built by
`make signoff` from a clean checkout. crx_chip is not: on the same run it ended in FAIL only on two
pending rows under which nothing failed any more (drc and gatesim), which were then removed, and a
whole run on the same layouts at 1b8f56e ends in SIGNOFF OPEN (29 checks pass, the record check
included), open only on the routing check's tool row. What fails is in signoff/pending, each row with its figure and cause. The
RTL is frozen (Euporie-CRX Specification, section RTL freeze): a change to rtl/ needs a reason from a
report, a review or a failing test, written in its commit.

Closed:
- Specification, interface document and design review table; Python reference model (bit-exact
  channelizer, detection, arbiter, replay and framer) and two Murphi models of the arbiter.
- Full RTL of both levels with all ten SRAM macros; TAPS set to 3 at the first synthesis.
- The chip testbench, written from the specification, with nine runs; coverage and mutants pass in
  the sign-off command on both levels.
- Constraints of both levels in both modes; synthesis, floorplans, placement, scan, clock trees,
  routing with a scripted ECO stage, fill and GDS of both levels; crx_core's LEF and one Liberty view a
  corner, each written in a session of its own; the chip built on them.
- Whole sign-off runs of both levels in both modes at the three corners, with records
  (runs/core_signoff_1.rst, runs/chip_signoff_1.rst, runs/make_signoff_1.rst), and `make signoff` run
  from a clean checkout.

Open:
- crx_chip:routing:top_layer (tool row): the routing check counts the chip's ports, which stand on
  the bond pads' TopMetal2; flow/check_signal_layers.py stands in and finds no routed net above Metal5.
- Flat utilization is 54.2% against 53% (signoff/pending).
- crx_core's own clock skew budget, 0.35 ns at slow, is missed at 0.367 ns by `make core-clocks`; the
  specification's flat figure (0.7 ns) is met at 0.39 ns.
- crx_core's global route ends with overflow against the adjusted capacity in the central channel
  beside the stacked ring rows (618 tracks in make_signoff_1, nearly all vertical on Metal2 and Metal4),
  although detailed routing is clean.
- Weaknesses found by probes: the chip's gate-level runs failed from some random starts
  (runs/chip_signoff_1.rst), because a reset that is low from time zero and a closed root gate leave
  some of crx_core's RTL registers at their start values in the simulator; in silicon the reset acts
  on its level. In the chip RTL run from random starts, crx_spi's shift register can likewise keep its
  start value until spi_cs_n first falls. Four mutants of crx_core's draw survive: two change no output
  (runs/make_signoff_1.rst), one needs a lane reset timed to a frame, and one holds the core in reset
  in test_mode only.
- The kit's extra rule decks are left out on crx_core, as at a release; they passed on crx_chip.

Known limits of the design are listed in doc/integration.rst.

## Use

The tests that every landing runs:

    make ci

This runs the model checks, the unit benches, the sign-off command on the sources of both levels
(lock, design description and bench, with coverage and mutants on the chip bench), the crx_core flow through placement with its checks and the
equivalence proof of its netlist, the early sign-off of both levels and the document build. Its last
line counts the steps that passed and failed.

Other targets:

| target | what it does |
|---|---|
| `make model` | runs the two Murphi models of the arbiter (outside CI, about five minutes) |
| `make bench` | builds the chip bench and runs its nine runs |
| `make chip-fill` | the kit's metal fill and the project's Activ, GatPoly and block fill of crx_chip |
| `make core-route core-gds core-views` | takes crx_core to GDS and writes its views for the chip |
| `make chip-gds` | takes crx_chip to GDS with crx_core as a block |
| `make scan-sim xcheck` | scan shift simulation and the four-state reset check |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command and the project's own scripts (about 85 minutes on eight threads; `SIGNOFF_ARGS=--record` renews runs/signoff.csv) |

## Tools needed

The sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`), Verilator, KLayout, Python 3
with NumPy and docutils, and rumur for the Murphi models. The team's synthesis, layout, simulation and
equivalence tools are named in tools/README.rst.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| model/ | the Python reference model and the Murphi models |
| tb/, tests/ | the chip testbench, unit benches and their vectors (tests/cases, written by their generators) |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing and report scripts of each level |
| verify/ | the project's own checks: scan shift, reset X check, flat timing, power |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| runs/ | the table of runs and a record of each run that decided something |
| doc/ | specification, interface, design review, integration notes and pictures |
| tools/ | everything that names the team's tools |

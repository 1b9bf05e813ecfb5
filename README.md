# Euporie-CRX

Euporie-CRX is a 2.4 GHz Bluetooth capture receiver in IHP SG13G2. It takes three 8-bit DDR I/Q ADC
streams of 32 MHz each, splits each into 16 channels of 2 MHz with a polyphase filter bank and a shared
16-point FFT, finds Bluetooth packets by their sync pattern in all 48 channels, keeps the last 128 frames
of every channel in six ring memories, and replays up to four packets at twice real time to a host FPGA
over an 8-bit DDR port. Registers are reached over SPI. The core clock is 136 MHz. The chip has a full
pad ring and one hardened partition, crx_core, which holds all ten SRAM macros.

![crx_core after routing](doc/img/crx_core_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the pins and registers are in
[doc/interface.rst](doc/interface.rst), and the faults found in the plan with their fixes are in
[doc/design_review.rst](doc/design_review.rst). The tools that run each step, and their versions, are
listed in [tools/README.rst](tools/README.rst).

## Targets and results

Each figure names the run that made it; the run records are in runs/ (one table, runs/runs.csv, and a
record of each deciding run). Layout figures are at the slow corner (1.08 V, 125 C) with 5% OCV unless
the row says otherwise, and hold at the fast corner (1.32 V, -40 C).

| target (specification) | measured | run, commit |
|---|---|---|
| core_clk 136 MHz, setup at slow, both modes | crx_core +0.526 ns (sign-off slack, routed); flat over both levels +0.760 ns func, +14.2 ns shift | sign-off of crx_core, layout a20b746; `make flat-timing`, 79265d7 |
| hold at fast, both modes | crx_core +0.025 ns (sign-off slack); flat +0.027 ns func and shift | same |
| core tree: insertion 3.5 ns from the pad, skew 0.7 ns, flat | 3.11 ns and 0.41 ns at slow, 1.37 ns and 0.20 ns at fast (root-gate enable registers, on the trunk by design, left out) | `make flat-timing`, 79265d7 |
| ADC trees: insertion 3.5 ns, skew 0.5 ns, per lane | insertion 2.00 to 2.32 ns, skew 0.13 to 0.22 ns at slow (0.85 to 1.02 ns and 0.06 to 0.09 ns at fast) | chip-clocks with extracted parasitics, runs/chip_route_3.rst, 219a1e3 |
| ADC data pad-to-flop spread per lane 0.8 ns, both edges | 0.69 to 0.71 ns at slow, 0.28 to 0.29 ns at fast | same |
| ADC capture slack per lane, both corners | setup 1.61 ns, hold 1.22 ns at worst | same |
| host port: nine output delays within 1.0 ns | 0.76 ns at slow, 0.50 ns at fast | same |
| idle standard-cell power at most 15% of full load | 9.1% (5.25 mW against 57.6 mW at typical) | `make power` on the routed netlists of 09:45 (core) and 07:58 (chip), b7e7bfa |
| square core at 53% utilization, computed flat | 54.1% (missed, see signoff/pending) | flow/check_floorplan.py --chip-def, routed levels of 2fbdf5d |
| signals on Metal1 to Metal5, grid on TopMetal1 and 2 | crx_core routing check passes; chip ports sit on the TopMetal2 bond pads | sign-off of crx_core, a20b746 |
| static IR drop 1.5% per level | crx_core 0.10%; crx_chip not measured yet | sign-off ir of crx_core, a20b746 (runs/core_signoff_1.rst) |
| replay speed at least 2.0 (goal of the limits) | 2.05 | chip bench, workload run, e203234 |
| about 32,000 cells with TAPS 3 or 4 | TAPS 3; synthesis 37,500 (crx_core) and 2,900 (crx_chip); routed 48,585 and 4,300 | runs/synth-taps.rst; runs/core_route_final.rst |
| mutants: 85% of 30 and 70% of 20 in control logic | crx_chip's draw 27 of 30 and 15 of 20; crx_core's draw 22 of 30 (missed) and 75% | sign-off mutants, e203234 and a20b746 |
| coverage: 90% of lines and branches | 99.7% of lines, 99.0% of branches | sign-off coverage of crx_core, a20b746 |

## Status

Neither level is signed off yet. The figures above come from the commits named in the table; the
latest commit changes no RTL or layout script since them except where its message says so.

Closed:
- Specification, interface document and design review table; Python reference model (bit-exact
  channelizer, detection, arbiter, replay and framer) and two Murphi models of the arbiter.
- Full RTL of both levels with all ten SRAM macros; TAPS set to 3 at the first synthesis.
- The chip testbench, written from the specification, with nine runs that pass; coverage and mutants
  pass in the sign-off command.
- Constraints of both levels in both modes; synthesis, floorplans, placement, clock trees, routing and
  GDS of both levels; crx_core's LEF and per-corner Liberty views; the chip built on them.
- The second reading's four arbiter cases (index wrap, lane time bases, edge scores, several matching
  entries), with unit cases and bench runs that cover them.

Open (each with its figure in signoff/pending or in the table):
- A whole sign-off run of crx_core was made on the routed layout of a20b746 (runs/core_signoff_1.rst):
  everything passes but mutants (22 of 30) and drc (2,580 M2.b and 516 NW.b1 faults). No whole sign-off
  run of crx_chip has been made yet; the chip's slack, electrical and clocks checks passed in a partial
  run.
- Flat utilization is 54.1% against 53%.
- The four-state reset check passes on the RTL but not on the netlists, where scan_out is unknown
  after reset.
- crx_core's global route ends with about 1,400 tracks of overflow against the adjusted capacity,
  although detailed routing is clean; the chip's merged GDS misses the density rules in the windows over
  crx_core.
- `make signoff` has been written but not yet run from a clean checkout. RTL freeze is not declared.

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
| `make core-route core-gds core-views` | takes crx_core to GDS and writes its views for the chip |
| `make chip-gds` | takes crx_chip to GDS with crx_core as a block |
| `make scan-sim xcheck` | scan shift simulation and the four-state reset check |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command and the project's own scripts |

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

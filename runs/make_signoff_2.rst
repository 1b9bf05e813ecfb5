make signoff from a clean checkout, second
==========================================

``make signoff SIGNOFF_ARGS=--record`` was run on a fresh clone of commit e4eaa8f, with build/ a link
to an empty folder. It took crx_core and crx_chip from the sources to GDS and their views, and ran
the sign-off command on crx_core, in both modes at the slow, typical and fast corners: SIGNOFF PASS.
crx_chip's sign-off then failed on every check that reads its netlist, because the buffer that the
chip flow puts at crx_core's clock pin had the name of its own net (core_pin_clock), which the
sign-off's netlist reader refuses::

   ERROR gatesim      11 of 12 items passed, 790 s
           error final/build: yosys exited with 1: .../layout/final.v:11763: ERROR: Cannot add cell `\core_pin_clock' because a signal with the same name was already created
   SIGNOFF FAIL crx_chip (not signed off): 21 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics; open: routing

The run was stopped there. The buffer was renamed core_pin_buffer in 883663c, which changes no other
input of either level, and the same clone was brought to 883663c. crx_chip was built again from its
clock tree stage on (``make chip-gds chip-fill views``), its sign-off was run with ``--record``,
and then the project's own checks. crx_core was not built again, since none of its inputs changed.
That sign-off failed once more, on crossings alone: the gate at spi_miso that the SPI fix of b3374dd
added (shift_ready) was a crossing from core_clk to spi_clk without an entry. It was listed with its
reason in d303bb1, which changes only the sign-off configuration, and crx_chip's sign-off was run
again in the same clone with ``--record``.

Two earlier clean runs were stopped: 3330c2e, whose crx_core sign-off gave no placement verdict,
because check_placement stopped on band A's region of two boxes (the ECO stage now releases the
region, 1d16b81), and c4ac9b0, stopped after its build showed a flat core tree insertion of 3.537
ns (run record chip_core_tree).

Steps
-----

========================== ====== ==================================================================
step                       result figure
========================== ====== ==================================================================
core-gds, core-views       pass   crx_core routed with no router violation (e4eaa8f)
core-equivalence-routed    pass   routed netlist equal to the RTL from reset
core-clocks                pass   insertion 1.787 ns, skew 0.289 ns at slow (budgets 2.0 and 0.35)
chip-gds, chip-fill, views pass   built at e4eaa8f, and again at 883663c
signoff-core               pass   SIGNOFF PASS crx_core (e4eaa8f)
signoff-chip               open   SIGNOFF OPEN crx_chip at d303bb1: 29 checks passed, routing open
                                  on its tool row (top_layer); at e4eaa8f and 883663c it failed as
                                  told above
flat-timing                pass   func setup +0.442 ns slow, hold +0.049 ns fast; shift hold +0.049
                                  ns fast; core tree 3.375 ns and 0.393 ns at slow
power                      pass   idle standard-cell power 8.6% of full load (4.91 against 57.25 mW)
chip-clocks                pass   every ADC, host and core-insertion figure met at both corners
chip-spi-timing            pass   SPI capture setup 3.230 ns, hold 0.582 ns at slow; 4.163 and 0.205
                                  ns at fast
chip-signal-layers         pass   no routed net of crx_chip above Metal5
scan-sim, scan-sim-chip    pass   4 and 5 chains shifted, no wrong bit
xcheck, xcheck-netlist     pass   no control output unknown after reset, RTL and netlists
flat-utilization           pass   52.77% against 53%, within 0.5 points
views-check                pass   every view of both levels read back
pad-order-check            pass   72 pads as the interface gives them and as routed
core-crossings             pass   285 nets across the stacked ring rows (placed database)
========================== ====== ==================================================================

Sign-off excerpts
-----------------

crx_core (e4eaa8f)::

   SIGNOFF PASS crx_core: 27 checks passed (lock, frozen, levels, goals, faults: nothing to judge; record written)
   slack setup/func/slow_1p08V_125C pass 0.38941 ns, u_chan.u_fft.issue_k[0] to u_chan.u_fft.pair_q[1][11]
   slack hold/func/fast_1p32V_m40C pass 0.08856 ns, u_detect0.s6_start[3] to u_detect1.s1_frame[0]/SCD
   mutants all pass 93.333 % (at least 85), 28 of 30 caught; control pass 80 % (at least 70), 16 of 20
   coverage lines pass 99.845 %, branches pass 99.167 %
   ir drop/VDD pass 0.05075 % (at most 1.5); power total pass 66.89 mW on the workload run, typical
   routing opens pass 0 of 48799 signal nets open; rules pass 0 violations; top_layer pass 0 nets above Metal5
   drc deck pass ran 590 KLayout rules (main deck; the extra decks left out)
   lvs: 12 of 12 items passed; rebuilt: the committed views equal the built ones (6 of 6)

crx_chip (883663c)::

   SIGNOFF OPEN crx_chip (not signed off): 29 passed; open: routing; not applicable: lock, frozen, faults, record
   slack setup/func/slow_1p08V_125C pass 1.531 ns, adc_d1[1] to u_lane1.u_capture.capture_q[1]
   slack hold/func/fast_1p32V_m40C pass 0.020035 ns, u_lane2.u_capture_sync.sync_out to u_lane2.u_capture.capture_i[0]/SCD
   mutants all pass 90 % (at least 85), 27 of 30 caught; control pass 75 % (at least 70), 15 of 20
   coverage lines 99.9 %, branches 99.1 %
   ir drop/VDD pass 0.54358 % (at most 1.5), 6.52 mV; power total pass 86.96 mW
   drc pass (main and extra decks, density included); lvs 24 of 24 items passed; goals 2 of 2 (die 6.3504e6 um2)
   routing top_layer fail 54 nets above Metal5: adc_clk0 on TopMetal2 at 105.000 790.000 um, ... (tool row)

Figures
-------

The recorded figures are in runs/signoff.csv, written by this run. The exit-criteria figures (each
lane's capture slack at each edge, data spread, host port delays, clock trees and power) are in
doc/exit_figures.rst, written by ``make exit-figures`` from this run's reports:

=========================================== ============================= ==================
figure                                      make_signoff_2                make_signoff_1
=========================================== ============================= ==================
crx_core setup at slow, hold at fast        +0.389 ns, +0.089 ns          +0.754, +0.065 ns
crx_chip setup at slow, hold at fast        +1.495 ns, +0.020 ns          +1.417, +0.087 ns
flat setup at slow, hold at fast            +0.442 ns, +0.049 ns          +0.760, +0.113 ns
flat core tree insertion and skew, slow     3.375 ns, 0.393 ns            3.191, 0.386 ns
crx_core's own tree, slow                   1.787 ns, 0.289 ns            1.978, 0.367 ns
flat utilization                            52.77%                        54.2%
die                                         6.3504e6 um2                  6.25e6 um2
IR drop, crx_core and crx_chip              0.051%, 0.544%                0.029%, 0.723%
power, crx_core and crx_chip (sign-off)     66.89, 86.96 mW               67.46, 87.71 mW
idle over full-load standard-cell power     8.6%                          8.9%
mutants, crx_core's draw                    28 of 30, 16 of 20            26 of 30, 15 of 20
=========================================== ============================= ==================

The crx_core figures come from e4eaa8f; crx_chip's sign-off figures from d303bb1 and its own
scripts' figures from 883663c, on the same layout.

Not run
-------

The kit's extra DRC decks were left out on crx_core (``[decks] extra_rules = false``), as at a
release; crx_chip ran them. ``signoff run --release`` was not run on this layout, for want of time
in the session. The bench's
gate-level runs start from the sign-off command's own seeds only.

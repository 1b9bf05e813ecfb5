make signoff from a clean checkout
==================================

``make signoff SIGNOFF_ARGS=--record`` was run on a fresh clone of commit f01873c, with build/ a link
to an empty folder. It took each level from the sources to GDS, ran the sign-off command on crx_core
and then on crx_chip, each in both modes at the slow, typical and fast corners, and then the project's
own scripts. It took 85 minutes on eight threads. Two earlier attempts were stopped: the first
(1e020a2) at crx_core's clock tree step, where a changed reset of the root gate enables left no
register at a gate's enable pin (the change was taken back), and the second (6de6dee) after crx_core's
sign-off missed setup by 0.224 ns and a capacitance limit by 4%, which the ECO stage now repairs on
parasitics scaled as sign-off takes them.

The scan shift simulation then failed for want of a placement DEF, which this run does not write. It
now reads the routed layouts, and scan-sim, scan-sim-chip and xcheck-netlist were run again in the same
clone at b97573e (no layout input changed).

Steps
-----

=========================  ======  ============================================================
step                       result  figure
=========================  ======  ============================================================
core-gds, core-views       pass    crx_core routed with no router violation
core-equivalence-routed    pass    routed netlist equal to the RTL from reset
core-clocks                fail    skew 0.367 ns at slow against the block's own budget of 0.35 ns
                                   (insertion 1.98 ns); the chip's flat figure below is met
chip-gds, chip-fill        pass
signoff-core               pass    SIGNOFF PASS crx_core: 27 checks passed
signoff-chip               fail    27 checks passed; drc failed only on its unused pending row,
                                   routing open on its tool row (top_layer)
flat-timing                pass    func setup +0.760 ns slow, hold +0.113 ns fast; shift hold
                                   +0.094 ns fast; core tree 3.191 ns, skew 0.386 ns at slow
power                      pass    idle standard-cell power 8.9% of full load
chip-clocks                pass    every ADC, host and core-insertion figure met at both corners
chip-signal-layers         pass    no routed net of crx_chip above Metal5
scan-sim, scan-sim-chip    pass    4 and 5 chains shifted at 20 MHz, no wrong bit
xcheck, xcheck-netlist     pass    no control output unknown after reset, RTL and netlists
flat-utilization           fail    54.2% against 53%
=========================  ======  ============================================================

Sign-off excerpts
-----------------

crx_core::

   PASS  slack        42 of 42 items passed
   slack setup/func/slow_1p08V_125C pass 0.75424 ns, u_playback.u_arbiter.entry_age[7][2] to entry_cover[1][32]
   slack hold/func/fast_1p32V_m40C pass 0.065392 ns, scan_in[2] to u_ring.u_ring1.read_data[3]/SCD
   PASS  drc          3 of 3 items passed     (main deck; the extra decks left out, density not checked)
   PASS  lvs          12 of 12 items passed
   mutants all pass 86.667 % (at least 85), 26 of 30 caught; control 75 % (at least 70), 15 of 20
   coverage lines pass 99.689 %, branches pass 98.958 %
   power total pass 67.46 mW; ir drop/VDD pass 0.029167 % (at most 1.5)
   SIGNOFF PASS crx_core: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record

crx_chip::

   PASS  crossings    9 of 9 items passed
   PASS  slack        45 of 45 items passed   (setup +1.417 ns at slow, hold +0.087 ns at fast)
   PASS  lvs          23 of 23 items passed
   PASS  gatesim      18 of 18 items passed
   ir drop/VDD pass 0.723 % (at most 1.5); power total pass 87.71 mW
   routing top_layer fail 54 nets above Metal5: adc_clk0 on TopMetal2 at 105.000 784.000 um, ...
   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row crx_chip:drc: remove the row
   SIGNOFF FAIL crx_chip (not signed off): 27 passed; failed: drc; open: routing

The lock check printed N/A in the clone, which has no folder of locked files beside it. The record
check printed N/A, since the run wrote runs/signoff.csv. The rows of crx_chip's drc and gatesim were
then removed from signoff/pending, and a whole run of crx_chip on the same layouts in the same clone,
moved to 1b8f56e, ended as follows::

   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF OPEN crx_chip (not signed off): 29 passed; open: routing; not applicable: lock, frozen, rebuilt, faults

Not run or open
---------------

The kit's extra rule decks were not run on crx_core (the release bar leaves them out over 10,000
cells); on crx_chip they ran and passed. The gate-level runs of crx_chip passed from every start this
time, but their earlier failures from some random starts (runs/chip_signoff_1.rst) are a property of
the simulation: a reset that is low from time zero and a closed root gate leave some of crx_core's RTL
registers at their start values. crx_core's global route still ends with overflow against the
adjusted capacity in the central channel beside the ring rows, although detailed routing is clean.

Release 1.2b: both levels laid out and judged again after the root gate reset change
====================================================================================

Release 1.2 (runs/release_1_2.rst) left crx_chip unsigned: 9 of its 24 gate-level runs of the
synthesized netlist failed from the start values of seed1. This record gives the cause, the change
and the two runs that laid out the changed sources and ran the sign-off command on them. Release 1.2b is commit 6bc9c23.

Cause
-----

At crx_chip the sign-off command simulates crx_core as its RTL, in Verilator, with every register
started from random values. crx_core's five root clock gates were closed during reset, since their
enable registers reset to 0. A core reset that is low from the start gives the flops behind a
closed gate no edge of their reset and no clock edge, so they keep their start values until capture
is enabled. The arbiter's counter increments are among them, and the register file, which runs on
the free clock, added them to its event counters in every cycle. In silicon the reset acts on its
level and the fault does not exist. Which runs fail depends only on the start values: the same
netlist passed from seeds 2 and 3, and the final netlist passed from all four starts.

The chip bench reproduces it on the RTL alone. Built with random start values (Verilator
``--x-initial unique``, run with ``+verilator+rand+reset+2``), the spi run failed from seeds 3, 7
and 14 of 16. Rebuilt from the command's own files for release_1_2's synthesized netlist, spi
failed from seed 1 with 41 errors (register 0x0a read 0x6d38 after reset) and idle with 2.

Change
------

The root gate enable registers reset to 1, as the lanes' gate enables already did (c3c1068). The
gates pass clock edges while the core reset is held, and close on the first edge after it, so
every flop behind them sees its reset with a clock. Synthesis stores an enable that resets to 1 as
its complement, so an inverter now stands between each enable register and its gate. The tree step
of crx_core's flow, which moves each enable register beside its gate, found the inverter instead
of the register and stopped; it now follows buffers and inverters back to the register and moves
both (bd4026a).

``make powerup`` (c4ef10e, in make ci) runs idle and spi from 16 random start states each.

================================== ======================= =======================
check                              before (d283e56)        after (c4ef10e)
================================== ======================= =======================
make powerup, 32 runs              6 fail (idle and spi    32 pass
                                   from seeds 3, 7, 14)
release_1_2's synthesized netlist, spi: 41 errors,         spi, idle: pass from
RTL of crx_core, seed 1            idle: 2 errors          seeds 1 to 3
chip bench, 12 runs                pass                    pass
================================== ======================= =======================

The ring run gained age trials for chip mutant 1 (feadc8d, runs/mutant_survivors.rst), and the
views and pictures were written again from the new layouts (1ed45cc).

Runs
----

Both runs were ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone, with build/ a link to an
empty folder, an empty HOME and 8 threads for each sign-off.

release_1_2a, on 1ed45cc, took 62 min 37 s: 21 of 22 steps passed. crx_core: SIGNOFF PASS. crx_chip
failed only because its pending list still named crx_chip:gatesim, under which nothing failed::

    fail pending/*: nothing fails under the pending row crx_chip:gatesim: remove the row

Its gatesim check ran all 96 gate-level runs (12 runs from three random starts and from all ones,
on the synthesized and the final netlist) and every one passed. crx_core's global route ended with
no overflow, so 6bc9c23 takes both rows off the pending list and changes nothing else.

release_1_2b, on 6bc9c23:

release_1_2b, on 6bc9c23, took 69 min 18 s: 22 of 22 steps passed. The layouts are those of the
working tree that wrote the committed views: crx_core's and crx_chip's final DEF have the same
SHA-256 in both.

========================== ======= ==========================================================
step                       time    result
========================== ======= ==========================================================
core-gds to views          12 min  every step passed
signoff-core               24 min  SIGNOFF PASS crx_core: 28 passed; not applicable: lock,
                                   frozen, levels, goals, faults, record (--record)
signoff-chip               31 min  SIGNOFF OPEN crx_chip: 29 passed; open: routing (tool
                                   row); not applicable: lock, frozen, faults, record
own checks                 3 min   13 passed (flat-timing to core-crossings)
========================== ======= ==========================================================

crx_chip's gatesim check passed all 96 runs, and its mutants check caught 29 of 30 and 18 of 20.
The figures of release_1_2a and release_1_2b are equal.

Figures
-------

================================================= ====================== ======================
figure                                            release_1_2              release_1_2b
================================================= ====================== ======================
crx_core setup and hold (sign-off)                +0.263 ns, +0.082 ns   +0.333 ns, +0.100 ns
crx_chip setup and hold (sign-off)                +1.287 ns, +0.015 ns   +1.433 ns, +0.089 ns
flat setup and hold, func                         +0.725 ns, +0.043 ns   +0.568 ns, +0.086 ns
flat core tree at slow                            3.474 ns, skew 0.362   3.391 ns, skew 0.353
crx_core's own tree at slow                       1.659 ns, skew 0.345   1.864 ns, skew 0.286
idle over full-load standard-cell power           9.8%                   9.1% (5.277 against
                                                                         57.788 mW)
flat utilization                                  53.02%                 53.27%
cells after synthesis, crx_core and crx_chip      38,416 and 2,915       38,386 and 2,908
replay speed (bench, workload run)                2.00                   2.00
crx_core global route overflow                    2 tracks               none
crx_chip gate-level runs                          9 of 24 failed         96 of 96 pass
================================================= ====================== ======================

The exit-criteria figures are in doc/exit_figures.rst, written by ``make exit-figures`` from this
run's reports.

Open and not run
----------------

- crx_chip's routing check still fails its top_layer item on the 54 signal ports, which stand on
  the bond pads' TopMetal2. It stays in signoff/pending as a tool row, and
  flow/check_signal_layers.py finds no routed net above Metal5.
- Mutant survivors: crx_core's 3 and 18 and crx_chip's 5, 93 and 95, argued in
  runs/mutant_survivors.rst to change no output. No proof was run for them.
- The kit's extra rule decks were left out on crx_core, as the command does at over 10,000 cells.
- The release bars (``make release``) were not run.


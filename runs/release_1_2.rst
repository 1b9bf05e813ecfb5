Release 1.2: the mended replays laid out and signed off from the sources
========================================================================

Release 1.2 is commit 6c27e79: the sources with release 1.1's bin mask and the mends of
runs/replay_catch_up.rst, laid out at both levels as a new run. Run release_1_2 was ``make
signoff SIGNOFF_ARGS=--record`` in a fresh clone of 6c27e79, with build/ a link to an empty
folder, an empty HOME and 8 threads for each sign-off, on 2026-12-24, 63 min 49 s in all: 21 of
22 steps passed. The layouts are the same as those of the working tree that made the committed
views: crx_core's and crx_chip's final DEF have the same SHA-256 in both.

========================== ======= ==========================================================
step                       time    result
========================== ======= ==========================================================
core-gds to views          about   every step passed
                           12 min
signoff-core               23 min  SIGNOFF PASS crx_core: 28 passed; not applicable: lock,
                                   frozen, levels, goals, faults, record (--record)
signoff-chip               about   SIGNOFF FAIL crx_chip: 28 passed; failed: gatesim; open:
                           25 min  routing (tool row)
own checks                 3 min   13 passed (flat-timing to core-crossings)
========================== ======= ==========================================================

Figures
-------

================================================= ======================================
figure                                            release_1_2
================================================= ======================================
crx_core setup and hold (sign-off)                +0.263 ns, +0.082 ns
crx_chip setup and hold (sign-off)                +1.287 ns, +0.015 ns
flat setup and hold, func                         +0.725 ns, +0.043 ns
flat core tree at slow                            3.474 ns, skew 0.362 ns
crx_core's own tree at slow                       1.659 ns, skew 0.345 ns
idle over full-load standard-cell power           9.8% (5.404 against 54.899 mW)
flat utilization                                  53.02%
cells after synthesis                             38,416 (crx_core), 2,915 (crx_chip)
replay speed (bench, workload run)                2.00
crx_core global route                             2 tracks on two gcell edges
================================================= ======================================

The exit-criteria figures are in doc/exit_figures.rst, written by ``make exit-figures`` from
this run's reports.

What failed
-----------

crx_chip's gatesim check ran 24 gate-level runs of the chip's synthesized netlist and 9 failed,
each from the start values of seed1, for example::

    fail synth/test=spi: fails from seed1: BENCH FAIL (43 errors), after: ERROR 37060.0 ns:
      register 0x0a after reset read 0x6d38, expected 0x0000
    fail synth/test=idle: ... ERROR 67210.0 ns: register 0x0e while idle read 0xab1d

The failing runs are workload, idle, channelizer, ring, spi, adc_margin, host, test_mode and
lane_stops. In each, the register file's counters (0x0a to 0x0f) read their random start values
after reset. crx_core's own gatesim passed all 24 runs on its netlists, and the RTL bench passes
every run. The cause was not found in this session, so crx_chip is not signed off; it stands in
signoff/pending as crx_chip:gatesim. Not run: the release bars (``make release``) and the kit's
extra rule decks on crx_core.

Mutant survivors of the new draws: crx_core's 3 and 18 (release 1.0's two, argued in
runs/mutant_survivors.rst); crx_chip's 1 (arbiter candidate age test stuck at 1), 5 (bit 4 of the
bin step of the neighbour table), 93 (slot 0's finish stuck at 0 in its abort_pending logic) and
95 (the SPI request_new condition inverted in the holding register's data), none yet argued or
caught.

Release 1.1's sources at sign-off
=================================

The patches in eco/ (RTL, model and testbench) were applied to a copy of the sources with
``make eco-src`` on bde1c6b, and the sign-off command's checks of the sources ran on the copy at
both levels (run eco_rtl): ``signoff run signoff/crx_LEVEL_eco.toml --only
lock,design,bench,coverage,mutants -j 5 --out build/eco/rtl_LEVEL``. The configurations are those
of release 1.0 with the patched copy's design description, so the limits, the bench's runs and
the draws' rules are the same. The chip bench alone (``make eco-bench``) also passed its twelve
runs on the copy, in 25 s.

.. code-block:: text

   crx_core_eco  PASS lock, design, bench (15 of 15), coverage (3 of 3), mutants (2 of 2)
                 survivor 3 (all) crx_fft16.sv:375, 18 (all) crx_playback.sv:272
   crx_chip_eco  PASS lock, design, bench (19 of 19), coverage (3 of 3), mutants (2 of 2)
                 survivor 5 (all) crx_pkg.sv:59, 92 (control) crx_replay.sv:150,
                 94 (control) crx_spi.sv:167

.. list-table:: Draws on release 1.1's sources
   :header-rows: 1
   :widths: 16 21 21 42

   * - level
     - all
     - control
     - note
   * - crx_core
     - 28 of 30
     - 20 of 20
     - one control mutant proved equivalent and redrawn; no mutant fell in the new logic
   * - crx_chip
     - 29 of 30
     - 18 of 20
     - one mutant of all proved equivalent and redrawn; one fell in the new logic, addr_q[6]
       inverted in the write of BIN_MASK_2 (crx_regs.sv:112), and the run test_mode caught it

The survivors are release 1.0's, renumbered where the patch moved a line: chip 5 is release
1.0's chip 4 (one copy of the head bin's alias step), and it, 92, 94, 3 and 18 are
argued in runs/mutant_survivors.rst. The draws hit the new logic only once, so the mask's own
registers and gates are covered by the bench's checks (spi and channelizer) rather than by
mutants. The equivalence of the ECO'd layout with the resynthesized patched RTL, and the rest of
the sign-off of the ECO, were not run here.

SPI inputs timed as mode 0, and spi_miso after reset
====================================================

The constraints took spi_mosi and spi_cs_n as arriving 0 to 45 ns after the rising edge of
spi_clk. A mode 0 host shifts spi_mosi out on the falling edge and drops spi_cs_n while spi_clk
idles low, half a period before the first rising edge, so the 45 ns count from the falling edge
and a bit reaches the pin 5 ns, not 55 ns, before the rising edge that samples it.

=====================  ==================================  ==================================
input                  before                              after
=====================  ==================================  ==================================
spi_mosi, spi_cs_n     ``-clock spi_clk``, 0 to 45 ns      ``-clock spi_clk -clock_fall``,
                       after the rising edge               0 to 45 ns after the falling edge
spi_cs_n to spi_miso   multicycle 2 (setup), 1 (hold) to   none: from the falling edge the
register               the falling edge                    default pairing checks the first
                                                           falling edge, a period later
=====================  ==================================  ==================================

Capture slack on the routed chip
--------------------------------

The figures come from ``make chip-spi-timing`` (flow/crx_chip/spi_timing.tcl, one session a
corner) on the snapshot of the routed chip in build/snap, built from commit 8dddac1::

   make chip-spi-timing CHIP_SPI_OUT=$PWD/build/spi_slack/new1 \
     CHIP_VIEWS=$PWD/build/snap/core_views \
     CHIP_FIGURES_DB=$PWD/build/snap/chip_results/ihp-sg13g2/crx_chip/base/6_final.odb \
     CHIP_FIGURES_PARASITICS=spef \
     CHIP_FIGURES_SPEF=$PWD/build/snap/chip_results/ihp-sg13g2/crx_chip/base/6_final.spef

The old figures are the same run with the constraints of 8dddac1 (CHIP_SDC). Slack in ns at
slow (slow_1p08V_125C) and fast (fast_1p32V_m40C):

=================  ===============================  ========  ========  ==========  ========
check              worst endpoint, new constraints  old slow  old fast  new slow    new fast
=================  ===============================  ========  ========  ==========  ========
spi_mosi setup     u_spi.hold_wdata[0] D            53.186    54.153    3.186       4.153
spi_mosi hold      u_spi.shift_in[0] D              0.503     0.178     50.503      50.178
spi_cs_n recovery  u_spi.shift_out[0] RESET_B       47.809    51.835    **-2.191**  1.835
spi_cs_n removal   u_spi.spi_miso RESET_B           5.917     2.483     5.326       2.241
=================  ===============================  ========  ========  ==========  ========

spi_mosi meets at both corners. spi_cs_n misses recovery at slow on 45 of its 46 endpoints, every
rising-edge register of the shift logic (-2.006 to -2.191 ns). The falling-edge spi_miso register
meets with 48.5 ns. The path leaves the spi_cs_n pad at (1738, 140) um, runs through 27 buffers to
the reset gate ``_3629_`` at (537, 2083) um beside the rst_n and test_mode pads, and comes back
through ``_3630_`` and 19 more buffers to the registers at (1885, 374) um::

   95.849 v u_pad_spi_cs_n.u_cell/p2c (sg13g2_IOPadIn)
   99.673 ^ _3629_/Y (sg13g2_nand3b_1)
  100.120 ^ _3630_/Y (sg13g2_nor2b_2)
  102.388 ^ u_spi.shift_out[0]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
  100.197   data required time
   -2.191   slack (VIOLATED)

Only registers keep their unit's name after synthesis, so the unit region of the SPI slave holds
its registers and not the gate that combines spi_cs_n with rst_n, test_mode and shift_release.
That gate is now a kit cell instantiated in crx_spi (u_spi.u_shift_reset), which the region keeps
beside the SPI pads. The fix shows only in a rebuilt chip.

spi_miso after reset
--------------------

Run from random start values (``+verilator+rand+reset+2 +verilator+seed+N``), the chip bench's
spi run failed at seeds 5, 6 and 13 of 16. A reset low since power-up gives the shift registers
no edge, and the extra reset edge came only after the core reset had been released, after a frame
that starts as rst_n rises had already dropped spi_cs_n. The first frame then read ID as 0 with
spi_miso not 0 outside the read data (seeds 5, 6), or spi_miso was 1 as reset ended (seed 13).
The shift logic now stays in reset after rst_n rises until it has been lifted for one core_clk
cycle and applied again, at most five core_clk cycles (37 ns) later, and spi_miso is gated low
until then. The interface document gives what spi_miso shows while spi_cs_n is high and that the
first rising edge of spi_clk comes at least 50 ns after rst_n rises.

==========================================  ===================  ===================
run                                         before (8dddac1)     after
==========================================  ===================  ===================
bench spi, seeds 1 to 16                    3 fail on the SPI    pass on the SPI
chip bench, 9 runs from zero                pass                 pass
chip unit runs (tests/unit/chip)            27 pass              27 pass
four-state reset check, RTL (make xcheck)   pass                 pass
==========================================  ===================  ===================

Seeds 3, 7 and 14 fail before and after on crx_core's event counters, the random-start item
already listed for the chip's gate-level runs.

The new checks were each seen to fail. The bench's check that spi_miso is 0 while spi_cs_n is
high stopped the spi run of the old crx_spi at seed 13: ``spi_miso is 1 while spi_cs_n is high,
as reset ends`` at 210 ns. The four-state check failed on a copy of the RTL without the reset of
the spi_miso register: ``spi_miso is x`` at 540.4 ns, 812 failed checks. It passes on the routed
netlists of 8dddac1 (XCHECK_DESIGN set to the scan simulation's netlists).

Not run
-------

The chip was not rebuilt, so no figure here is of a layout with the new constraints, the new reset
sequence or the SPI reset cell, and the recovery miss stays open until the chip is rebuilt. The
sign-off timing, gate-level, mutant and coverage checks were not run. The slack figures use the
snapshot's one extraction (the flow's rules) at both corners, not sign-off's max and min RC.
tests/run_bench.sh was not run as such, since it builds in build/tb, which other runs were using. The bench was built with
its options in a folder of its own, and ``signoff run signoff/crx_chip.toml --only lock,design,bench``
passed at a80995f (lock 2 of 2, design 14 of 14, bench 18 of 18 items).

Cells by unit at TAPS 3
=======================

The specification planned about 32,000 cells for both levels, while synthesis gives 36,888 in
crx_core and 2,911 in crx_chip (sign-off size figures of make_signoff_1). This run counts the cells
of each unit to find where the difference lies. Everything was synthesized from the RTL,
constraints and crx_core views of b3374dd, exported with ``git archive`` into build/size_units, with
the project's synthesis script and settings (the command of tools/tools.mk and tools/chip.mk, as
core.mk and chip.mk call it) on four threads.

Runs
----

============================  ===================================================================
run                           what differs from the flow's own synthesis
============================  ===================================================================
crx_core                      nothing (crx_core.sdc, ten macros)
crx_chip                      nothing (crx_chip.sdc, crx_core as its committed slow view)
both levels, hierarchy kept   every module kept and optimized across its borders, so that each
                              module holds its share of the flat netlist
each unit alone               the unit as top, with a clock on each clock port, the uncertainty
                              and derating of crx_core.sdc, the other ports at half a core_clk
                              period and the clocks asynchronous to each other
crx_core, registers free      registers may be merged or dropped, as before they were kept
crx_core, TAPS 4              crx_pkg's default changed to 4 in the copy
============================  ===================================================================

Detection pipe 1 was synthesized alone from a copy of crx_detect with PIPE = 1 as its default. The
cell counts below are standard cells with the tie cells, without SRAM macros and pad cells.

The flat runs reproduce the sign-off figures. crx_core gives 36,888 cells, as at f01873c, because
its RTL has not changed since. crx_chip gives 2,859, two more than at f01873c, where its 2,857
standard cells and 54 signal pad cells made the sign-off count of 2,911. The two are from the SPI
change of b3374dd. Keeping the hierarchy adds 333 buffers at the module ports of crx_core (37,221)
and 11 cells in crx_chip (2,870); no other cell changes in crx_core.

Cells
-----

==================================  =====  ==========  ========  ==========
unit                                count  hierarchy   alone,    alone,
                                           kept        each      all
==================================  =====  ==========  ========  ==========
filter bank, window registers       1      10,277      9,897     9,897
FFT                                 1      6,746       7,024     7,024
detection pipes 0 and 1             2      6,193       2,999     6,005
                                                       3,006
rings                               1      1,995       1,584     1,584
arbiter                             1      7,494       6,933     6,933
replay slots                        4      1,924       459       1,836
framer                              1      1,222       1,195     1,195
register file                       1      967         963       963
crx_core's own logic                1      403
  capture states                    1                  20        20
  reset synchronizers               2                  5         10
  root clock gates                  5                  1         5
crx_core                                   37,221                35,472
lane receivers                      3      2,228       743       2,229
SPI slave                           1      319         348       348
host transmitter                    1      137         129       129
clocks, resets, test                1      58          65        65
crx_chip's own logic                1      128
crx_chip                                   2,870                 2,771
==================================  =====  ==========  ========  ==========

The units alone add up to less than each level, because neither level's own registers (109 flops
at crx_core's top, port registers and root gate enables, and 118 port registers at crx_chip's) nor
the glue between units is in any of them. The channelizer and the replay side were also synthesized whole: 16,982 cells against
16,921 for the filter bank and FFT alone, and 9,959 against 9,964 for the arbiter, slots and framer.
Within a unit the two columns differ by up to 561 cells (the arbiter), from the buffers at the kept
module ports and from the generic port budgets of the units alone.

Against the first synthesis
---------------------------

==============================================  ========  ======================================
crx_core                                        cells     source
==============================================  ========  ======================================
first synthesis, TAPS 3                         35,122    synth-taps (35,132 with the macros)
b3374dd, registers free                         35,846    this run
b3374dd, registers kept (the flow)              36,888    this run, as make_signoff_1
b3374dd, TAPS 4                                 37,485    this run
==============================================  ========  ======================================

Keeping registers as written costs 1,042 cells (167 registers). The remaining 724 cells since the
first synthesis came with the RTL of the later commits. TAPS 4 adds 597 cells now, against 470 at
the first synthesis.

Not run
-------

No layout was made of any of these netlists, and the unit constraints were not held to the
interface budgets, so the per-unit counts are for sizing only. crx_chip was not synthesized at
TAPS 4 or with free registers, and the counts were not repeated at f01873c.

crx_chip routing: detailed route, antennas and the routed figures
==================================================================

With no overflow at global route and both modes met there, the chip was routed in detail. The router
ended with no violation after four passes (53, 2, 2, 0). Its antenna repair found 28 nets over the
rule, bridged 27 and gave 2 a diode, and a second check found none. Before global routing, 88 diodes
were placed at crx_core's inputs and 42 at the gates that it drives, because the block's abstract
carries no antenna values. Filler (fill_8 to fill_1, no decap) went in after routing, 24,294 cells.
Signal wire is 415.7 mm with 37,070 vias.

Extraction fault
----------------

Each port meets its bond pad, and the bond pad its I/O cell, edge to edge with no wire, and the
extractor counted all 54 signal pads (adc_clk0, adc_d0[0] and so on) as open and kept no parasitics.
Strips of TopMetal2 over the common edges did not change that. extract.tcl now checks that every
other signal net has routed metal and then has the extraction keep its result despite such faults
(the option stands in tools/chip_layout.mk), for the figures and for the final SPEF.

Figures
-------

Routed and extracted, from clock_figures.tcl and stage_figures.tcl (one session a corner):

====================================  =====================  =====================  ======
figure                                slow                   fast                   target
====================================  =====================  =====================  ======
ADC insertion, lane 0 / 1 / 2 (ns)    1.67 / 1.71 / 1.82     0.73 / 0.74 / 0.80     3.5
ADC skew over both edges (ns)         0.072 / 0.064 / 0.048  0.029 / 0.033 / 0.020  0.5
ADC data spread, each lane (ns)       0.676                  0.276                  0.8
ADC capture setup slack (ns)          1.45 / 1.49 / 1.61     1.76 / 1.76 / 1.83     0
ADC capture hold slack (ns)           1.82 / 1.77 / 1.67     2.17 / 2.15 / 2.09     0
host port spread, 9 pins (ns)         0.499                  0.467                  1.0
core tree insertion, chip level (ns)  2.086                  0.909                  3.5
core tree skew, chip level (ns)       0.287                  0.121                  0.7
setup WNS, func / shift (ns)          0 / 0                  0 / 0                  0
hold, func / shift (ns)               0.178 / 0.202          0.027 / 0.039          0
====================================  =====================  =====================  ======

The sign-off command, run on the final DEF with a scratch copy of its configuration that names the
platform's I/O and bond pad views (with the project's own, the export stops on the unknown
bond pad and corner cells), passed placement, antenna,
grid, parasitics, electrical (19 of 19), macros, clocks (31 of 31), constrained, exceptions and sdc,
with setup slack 1.633 ns and hold 0.106 ns. Two checks failed::

   fail pulse_width/func/slow_1p08V_125C: -56.776 ns (at least 0), u_core/core_clk
   fail top_layer: 54 nets above Metal5: adc_clk0 on TopMetal2 at 105.000 784.000 um, ...

The pulse width is what crx_core's placed timing view asks at its clock pin (55 to 60 ns), a figure of
the block's views, not of the chip. The ports stand on the bond pads' TopMetal2, which the routing
limit of Metal5 does not allow for; place_io_terminals puts them there even with
-allow_non_top_layer. Before the ports were put on the bond pads alone, each had a second pin on its
I/O cell, and the router's checker stopped on it, since it takes ports of one pin only.

The figure script fails on a bad input: with FIGURE_LIMITS="host_spread=0.3" on the final database
it reported host_spread 0.499 FAIL at the slow corner and 0.467 FAIL at the fast one, and the make
target failed; on a copy of the clock tree database with lane 1's capture_i[2] moved 200 um east and
400 um south it reported adc1_skew 0.602 and adc1_data_spread 1.150 FAIL at the slow corner; a
misspelt target name fails at once.

The kit's DRC deck on the merged GDS (sign-off's drc check, with crx_core as a black box because its
layout does not exist yet) took 5.5 minutes and failed only its 13 density rules, such as::

   fail rule/M2Fil.h: 36 of 'Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00'

The layout has no fill yet, and crx_core, 46% of the die, is empty in it. The 846 markers where each
bond pad meets its I/O cell (Pad.fR) are the kit's own and not counted.

Not checked: the flat core tree with crx_core's own tree (its views have none yet), the stricter
antenna deck (it cannot see the block's gates while the block's layout is empty), density fill, and
LVS. The merged GDS has the kit's seal ring (36 um wide, 34 um clear of the bond pads) and an empty
crx_core cell.

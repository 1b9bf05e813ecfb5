run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,date,commit,notes
core_synth_1,crx_core,synthesis,0.000,0.000,,,,576494,35824,2026-12-21 07:17,7712706 (working tree),estimate of the synthesis at 7.352 ns (0.12 ns to spare); area without the macros; 6129 registers
core_place_1,crx_core,placement,-0.848,-54.071,-0.269,0.0987,,718629,42695,2026-12-21 07:20,7712706 (working tree),no setup repair in the placement stage; core_rst_n recovery through a buffer chain
core_place_2,crx_core,placement,0.000,0.000,-0.269,0.0987,,710474,42141,2026-12-21 07:19,7712706 (working tree),legalised then setup repair before detailed placement; worst +0.169 ns on core_rst_n recovery
core_gpl_2,crx_core,global placement,,,,0.0990,,,,2026-12-21 07:17,7712706 (working tree),scan stitched (4 chains); netlist equivalent to the RTL with scan_en 0
core_place_3,crx_core,placement,0.000,0.000,-0.264,0.0989,,714003,42009,2026-12-21 07:23,7712706 (working tree),RTL of 07:22 in build/core; worst +0.860 ns (ring read data); chains 4 x 1533; utilization 57.2% alone and 51.6% flat with the chip placement
core_place_4,crx_core,placement,0.000,0.000,-0.264,0.0993,,712618,41947,2026-12-21 07:28,7712706 (working tree),same RTL as core_place_3 with the delay cells no longer barred; worst +0.684 ns (state memory read data); all checks pass
core_grt_trial_1,crx_core,global route (trial),0.000,0.000,,4354,,,,2026-12-21 07:31,7712706 (working tree),scratch clock tree and global route of core_place_4; setup +0.230 ns after routing; overflow against adjusted capacity in the channel beside rings 2 to 5; all edges have free tracks
core_grt_trial_2,crx_core,global route (trial),0.000,0.000,,5360,,,,2026-12-21 07:33,7712706 (working tree),"same with the core 3.84 um from the die edges (channel 123.52 um); worse, not kept"
core_place_5,crx_core,placement,0.000,0.000,-0.267,0.0992,,715483,42154,2026-12-21 07:36,8be10dc (working tree),core_rst_n through a synchronizer of its own; worst recovery now +1.52 ns (was +0.17 to +1.1); worst setup +0.914 ns (ring read data); chains 4 x 1534; equivalence and early sign-off pass
core_route_trial_1,crx_core,detailed route (trial),0.000,0.000,,3967,0,,,2026-12-21 07:39,8be10dc (working tree),scratch clock tree and routing of core_place_5 with the stock stages; setup +0.541 ns at global route; no router violation; not kept
core_cts_1,crx_core,clock tree,0.000,0.000,0.100,,,,,2026-12-21 07:58,b94e473 (working tree),tree skew bound 0.5 ns: builder skew 499 ps; slow insertion 2.08 ns; memories 0.35 to 0.48 ns before their read registers; enable registers 1.0 to 1.2 ns after their gates; 394 hold buffers
core_cts_2,crx_core,clock tree,0.000,0.000,0.100,,,,,2026-12-21 08:03,b94e473 (working tree),skew bound 0.2 ns; read registers moved to their memories after placement; enable registers clocked from the gates' trunk nets; 814 hold buffers
core_grt_1,crx_core,global route,,,,9770,,,,2026-12-21 08:09,b94e473 (working tree),failed (GRT-0116): the read registers' loads stayed where placed for the old positions so 64-bit words crossed the ring rows; runs/core_read_registers.rst
core_cts_3,crx_core,clock tree,0.000,0.000,0.100,,,,,2026-12-21 08:12,b94e473 (working tree),read registers fixed beside their memories before the last global placement; slow insertion 2.00 ns and skew 0.31 ns (placement estimate); 781 hold buffers
core_grt_2,crx_core,global route,,,,4208,,,,2026-12-21 08:12,b94e473 (working tree),stock layer adjustments; nearly all overflow vertical in the central channels and edge strips beside the ring rows
core_grt_3,crx_core,global route,,,,9116,,,,2026-12-21 08:13,b94e473 (working tree),region adjustments in the channels only cut capacity further; not kept
core_grt_4,crx_core,global route,,,,1631,,,,2026-12-21 08:14,b94e473 (working tree),0.1 on every layer and the stock values in the logic bands only
core_grt_5,crx_core,global route,,,,196,,,,2026-12-21 08:14,b94e473 (working tree),0.05 everywhere and 0.55 and 0.4 on Metal2 and Metal3 in the bands
core_grt_6,crx_core,global route,0.000,0.000,0.100,132,,,,2026-12-21 08:15,b94e473 (working tree),bands stop 11 um short of the macro rows; setup +0.834 ns on the global routes
core_grt_7,crx_core,global route,0.000,0.000,0.101,88,,,,2026-12-21 08:16,b94e473 (working tree),no rows in the central channels of the macro rows; setup +0.844 ns
core_grt_8,crx_core,global route,0.000,0.000,0.100,49,,,,2026-12-21 08:16,b94e473 (working tree),band adjustments leave out the column above and below the channels; setup +0.853 ns
core_grt_9,crx_core,global route,0.000,0.000,0.100,40,,,,2026-12-21 08:17,b94e473 (working tree),Metal2 0.45 in the bands; setup +0.986 ns; overflow one track on single gcells under TopMetal1 straps
core_route_1,crx_core,detailed route,0.000,0.000,0.024,40,0,749059,44693,2026-12-21 08:18,b94e473 (working tree),route of core_grt_9 in 10 s with no violation and no antenna fault; routed setup +0.960 ns; slow insertion 1.74 ns and skew 0.29 ns extracted
core_route_2,crx_core,detailed route,0.000,0.000,0.006,64,0,755926,45516,2026-12-21 08:20,b94e473 (working tree),sign-off setup +0.672 ns; memory clock pins on the fullest leaf of their read registers; sign-off slack passes; fails fanout 9 on a leaf with a two-port memory and 158 ps clock slew at typical
core_route_3,crx_core,detailed route,0.000,0.000,0.051,101,0,746932,44385,2026-12-21 08:24,b94e473 (working tree),sign-off setup +0.800 ns; nearest leaf with room; sign-off slack and clocks pass; fails fanout 9 on a trunk net (enable registers) and 375 fF on a ring read register crossing the ring rows
core_route_4,crx_core,detailed route,0.000,0.000,-0.037,151,0,749153,44712,2026-12-21 08:32,b94e473 (working tree),sign-off setup +0.930 ns; capacitance and slew repaired with 20% margin; sign-off misses hold on 3 memory inputs by up to 37 ps and clock slew (167 ps at typical)
core_route_5,crx_core,detailed route,0.000,0.000,0.108,182,0,756095,45527,2026-12-21 08:36,b94e473 (working tree),routed setup +0.179 ns; leaves aimed at 0.1 ns slew: tree 33% later; setup +0.062 ns at global route; not kept
core_route_6,crx_core,detailed route,0.000,0.000,0.032,2,0,750899,45794,2026-12-21 08:41,b94e473 (working tree),sign-off setup +0.717 ns; skew bound 0.1 ns; sign-off slack and electrical pass; fails 181 ps clock slew at an enable register on a trunk net
core_route_7,crx_core,detailed route,0.000,0.000,0.063,951,0,826965,50724,2026-12-21 09:20,4e657de (working tree),RTL with the new arbiter and replay; read selection of the rings fixed beside them; margins setup 0.3 hold 0.2 cap 50%; 3636 hold buffers; sign-off setup +0.502 ns; slack and clocks pass; fails 311.6 fF at one buffer; clock report misses (slow insertion 2.16 skew 0.55)
core_route_8,crx_core,detailed route,0.000,0.000,0.122,955,0,834163,51942,2026-12-21 09:30,4e657de (working tree),leaf clusters of 40 um; sign-off slack electrical and clocks pass (setup +0.277 ns); 3810 hold buffers; clock report slow insertion 2.10 and skew 0.367 ns
core_route_9,crx_core,detailed route,0.000,0.000,0.066,868,0,802794,48294,2026-12-21 09:39,db62f77,hold margin 0.1 ns with 0.1 ns more hold uncertainty at the memory clock pins in the flow only; 1115 hold buffers; sign-off slack passes; fails 343.8 fF at one setup-repair buffer
core_route_10,crx_core,detailed route,0.000,0.000,0.026,868,0,802850,48309,2026-12-21 09:46,db62f77,slew and capacitance repaired again after the setup repair on the global routes; sign-off slack electrical clocks pass (setup +0.204 hold +0.026 ns); routed netlist NOT equivalent: the memory clock change had moved the tied-off test clock pins onto the tree
core_route_11,crx_core,detailed route,0.000,0.000,0.025,1434,0,806561,48585,2026-12-21 10:01,db62f77,"final: only memory pins on clock nets join the read leaf; routed netlist equivalent to the RTL; sign-off slack electrical clocks pass (setup +0.526 slow, hold +0.025 fast, clock slew 87 ps); clock report slow insertion 1.90 skew 0.386 (misses 0.35) memory leaf 0.117; overflow 1160 after the main route and 1434 (1295 edges short) after the closing incremental route; 61% utilization; views written"
chip_place_1,crx_chip,placement,-3.691,-46.547,0.069,,,73735,,2026-12-21,7712706,first placement; forwarded clock ideal and no setup repair
chip_place_2,crx_chip,placement,0.000,0.000,-0.623,,,73133,,2026-12-21,7712706,host clocks propagated before the tree; spi_cs_n multicycle; setup repair after resizing
chip_place_3,crx_chip,placement,0.000,0.000,-0.625,,,72442,,2026-12-21,7712706,ADC capture flops fixed beside their pads after the rows are cut; pad to flop spread 0.599 ns slow and 0.257 ns fast
chip_place_4,crx_chip,placement,-0.724,-2.777,-0.585,,,101795,,2026-12-21,7712706,scan chains stitched in 1780 um core; lane FIFO read paths in the 40 um west channel miss
chip_place_5,crx_chip,placement,0.000,0.000,-0.631,,,112364,,2026-12-21,7712706,scan chains stitched; core 1800 um with 50 um side channels
chip_place_6,crx_chip,placement,0.000,0.000,,,,,,2026-12-21,ca730d2,unit regions released before repair; 2000 repair buffers legalized up to 608 um away
chip_cts_1,crx_chip,clock tree,-5.679,,-4.442,,,,,2026-12-21,ca730d2,regions kept tree buffers out of the channels; core_clk 56 levels 4.4 to 12.3 ns
chip_cts_2,crx_chip,clock tree,0.000,,-2.561,,,,,2026-12-21,ca730d2,regions released; ADC skew over both edges 0.62/0.60/0.51 ns slow; before repair
chip_cts_3,crx_chip,clock tree,0.000,0.000,0.102,,,,,2026-12-21,ca730d2,dlygate4sd3 on each ADC I flop (skew 0.03 to 0.15); host pad drivers; host spread 1.196 slow
chip_cts_4,crx_chip,clock tree,0.000,0.000,0.100,,,,,2026-12-21,ca730d2,host pairs beside their pads; host spread 1.203 slow (forwarded clock early)
chip_cts_5,crx_chip,clock tree,0.000,0.000,0.101,,,114224,,2026-12-21,ca730d2,host_clk_q delayed; all figures met; core insertion 3.372; shift hold -1.030 found
chip_cts_6,crx_chip,clock tree,0.000,0.000,0.101,,,114549,,2026-12-21,ca730d2,buffer distance 300 (core insertion 2.806); shift-mode hold repair
chip_grt_1,crx_chip,global route,,,,192658,,,,2026-12-21,ca730d2,boundary registers and logic spread round the block; 4.29 m of wire
chip_place_7,crx_chip,placement,0.000,0.000,,,,,,2026-12-21,ca730d2,cells join the unit of their neighbours; 789 repair buffers
chip_cts_7,crx_chip,clock tree,0.000,0.000,-0.954,,,94661,,2026-12-21,ca730d2,scan hop core_clk to host_clk; host paths rebuffered (spread 1.988 slow)
chip_cts_8,crx_chip,clock tree,0.000,0.000,0.053,,,94512,,2026-12-21,ca730d2,host flops in own chain segments; host gates kept; dividers and muxes fixed by the host pads; host spread 1.184
chip_cts_9,crx_chip,clock tree,0.000,0.000,0.110,,,94752,,2026-12-21,ca730d2,host trees balanced on output delays; all figures met (host 0.774 slow)
chip_grt_2,crx_chip,global route,0.000,0.000,0.109,0,,95436,,2026-12-21,ca730d2,hold repair padded ADC pins unevenly; lane 2 data spread 0.894 slow
chip_grt_3,crx_chip,global route,0.000,0.000,0.111,0,,95864,,2026-12-21,ca730d2,same dlygate4sd3 on every ADC data pin; all figures met; 514.9 mm of global route
chip_route_1,crx_chip,detailed route,0.000,0.000,0.027,0,0,96865,,2026-12-21,ca730d2,ports on the bond pads alone; routed and extracted; 28 antenna nets repaired; all figures met; shift hold 0.039; kit DRC fails only its 13 density rules (no fill; crx_core layout empty)
chip_route_2,crx_chip,detailed route,0.000,0.000,0.108,0,0,94666,,2026-12-21,219a1e3,crx_core's routed views (block tree 0.42 to 1.73 ns at slow); block pin early at 1.24 ns; figures with read-back parasitics; flat hold met in both modes; host spread 0.999 slow
chip_route_3,crx_chip,detailed route,0.000,0.000,0.108,0,0,94684,,2026-12-21,219a1e3,host clock balanced with one delay cell; host spread 0.760 slow 0.496 fast; flat insertion 3.109 ns slow; flat skew 1.377 slow from five root-gate enable registers in crx_core
core_signoff_1,crx_core,sign-off,0.526,0.000,0.025,,3096,806561,48585,2026-12-21 11:20,a20b746,"whole sign-off: slack, lvs, routing, equiv, ir (0.10%) and power pass; rtl passes with [[retimed]]; mutants 22 of 30; drc 2580 M2.b and 516 NW.b1"
core_signoff_2,crx_core,sign-off,0.334,0.000,0.098,,0,804042,,2026-12-21 12:37,0e42081,"whole sign-off with the ring rows one row apart and the ECO stage: every check passes but mutants, which caught enough only with new bench checks not yet committed, and whose pending row was then reported as unused; drc passes without the extra decks; record written"
chip_signoff_1,crx_chip,sign-off,0.837,0.000,0.095,,density,94773,,2026-12-21 13:27,0e42081,"whole sign-off: slack, lvs, bench, coverage, mutants, power and ir pass; crossings, routing top_layer, equiv and rtl ([[inserted]] missing), gatesim (random starts) and drc density fail (runs/chip_signoff_1.rst)"
make_signoff_1,crx_core,sign-off,0.754,0.000,0.065,,0,806660,,2026-12-21 15:23,f01873c,"make signoff from a clean checkout: SIGNOFF PASS; mutants 26 of 30, coverage 99.7/99.0%, IR 0.03%, 67.5 mW (runs/make_signoff_1.rst)"
make_signoff_1,crx_chip,sign-off,1.417,0.000,0.087,,0,97473,,2026-12-21 15:59,f01873c,"make signoff from a clean checkout: 27 checks pass, density included; routing top_layer open as a tool row; the unused drc and gatesim rows then removed; flat timing, scan, reset check and chip figures pass; flat utilization 54.2% (runs/make_signoff_1.rst)"
chip_signoff_2,crx_chip,sign-off,1.417,0.000,0.087,,0,97473,,2026-12-21 16:40,1b8f56e,"whole sign-off on the layouts of make_signoff_1 with the unused pending rows removed: SIGNOFF OPEN, 29 passed, routing top_layer open on its tool row; record passes"
core_regions_1,crx_core,route,0.305,0.000,0.058,1,0,,,2026-12-21 17:32,d3fe977,"band A a placement region for rings 0 to 3, channel and strip adjustments at 0: global route overflow 618 to 1 track (one band gcell with free tracks), 381 to 272 nets across the stacked ring rows; figures after the ECO stage; make core-clocks skew 0.289 ns (runs/core_channel_regions.rst)"
core_density_trial,crx_core,route,0.519,0.000,0.103,0,0,,,2026-12-21 18:12,39a0899 (trial copy),"placement density 0.50 in a copy: no global route overflow, but make core-clocks misses the block's insertion (2.077 ns) and memory leaf (0.167 ns) budgets; not adopted"
chip_resize_1,crx_chip,route,0.442,0.000,0.093,,0,,,2026-12-21 18:20,e64874c,"core 1820.16 x 1821.96 um on a 2.52 mm die, core_clk clock-path slew limit 0.3 ns, SPI inputs from the falling edge: flat utilization 52.80%, flat core tree 2.994 ns and 0.384 ns, chip-clocks and SPI capture met at both corners; flat func setup and fast hold shown"
make_signoff_2,crx_core,sign-off,0.389,0.000,0.089,1,0,802311,,2026-12-21 20:30,e4eaa8f,"make signoff from a clean checkout: SIGNOFF PASS; mutants 28 of 30 and 16 of 20, coverage 99.8/99.2%, IR 0.05%, 66.9 mW; core-clocks 1.787 ns and 0.289 ns (runs/make_signoff_2.rst)"
make_signoff_2,crx_chip,sign-off,1.495,0.000,0.020,,0,95938,,2026-12-21 21:01,e4eaa8f,"same clean run: 21 passed; gate-level, equivalence, crossings, power, IR and parasitics failed on a cell and net both named core_pin_clock (renamed in 883663c)"
make_signoff_2b,crx_chip,sign-off,1.495,0.000,0.020,,0,95938,,2026-12-21 21:44,883663c,"crx_chip rebuilt from its tree stage and signed off again in the same clone: 28 passed, crossings failed on shift_ready to spi_miso (listed in d303bb1); own scripts all pass: flat 3.375 ns and 0.393 ns, utilization 52.77%, idle power 8.6%"
make_signoff_2c,crx_chip,sign-off,1.495,0.000,0.020,,0,95938,,2026-12-21 22:22,d303bb1,"crx_chip signed off again in the same clone with the crossing listed: SIGNOFF OPEN, 29 passed, open only on routing top_layer (tool row); mutants 27 of 30 and 15 of 20, IR 0.54%, 86.96 mW, die 6.3504e6 um2; record written (runs/make_signoff_2.rst)"
release_1_0,crx_core,sign-off,0.389,0.000,0.089,1,0,802311,,2026-12-22 02:14,c7daedf,"make signoff from a clean checkout of the release commit: SIGNOFF PASS, 28 passed; mutants 28 of 30 and 17 of 20; every recorded figure equal to make_signoff_2 (runs/release_1_0.rst)"
release_1_0,crx_chip,sign-off,1.495,0.000,0.020,,0,95938,,2026-12-22 02:58,c7daedf,"same run: SIGNOFF OPEN, 29 passed, open only on routing top_layer (tool row); mutants 28 of 30 and 18 of 20; own checks 14 of 14 passed"
release_1_0,crx_core,release,0.389,0.000,0.089,1,0,802311,,2026-12-22 04:18,c7daedf,"release bars in the same clone: SIGNOFF PASS, 29 passed, record 20 of 20"
release_1_0,crx_chip,release,1.495,0.000,0.020,,0,95938,,2026-12-22 04:57,c7daedf,"release bars in the same clone: SIGNOFF FAIL, 30 passed, failed only on routing top_layer (tool row), since a release allows nothing open"
core_eco_mask,crx_core,functional ECO (release 1.1),0.389,0.000,0.088,,0,,48783,2026-12-22 22:10,cc29041,"bin mask added to release 1.0 final database: 667 cells added, none moved or removed but 2946 fill, 801 nets routed again; frozen, electrical, slack and clocks of signoff/crx_core_eco.toml passed; whole ECO sign-off not run"
mut13,crx_chip,sources,,,,,,,,2026-12-22 22:47,e1f9275,"bench, coverage, mutants passed; crx_core 28 of 30 and 20 of 20 (3, 18 survive), crx_chip 29 of 30 and 18 of 20 (4, 92, 94 survive)"
eco_rtl,crx_chip,sources (release 1.1),,,,,,,,2026-12-22 23:02,bde1c6b,"patched copy: lock, design, bench, coverage, mutants passed at both levels; crx_core 28 of 30 and 20 of 20, crx_chip 29 of 30 and 18 of 20"
eco_build_1_1,crx_core,functional ECO (release 1.1),0.305,0.000,0.103,,0,,,2026-12-23 01:08,bc149b7,"ECO stage's own timing in the working folder: 706 cells added (67 scan flops shared among four chains: 1659 1658 1658 1658), none moved or removed but 3032 fill, 842 nets routed again; setup repaired to 0.3 ns"
release_1_1,crx_core,sign-off (release 1.1),0.389,0.000,0.088,,0,812782,38201,2026-12-23 04:37,3c5fdf0,"clean clone, make eco and make eco-signoff: SIGNOFF PASS crx_core_eco, 29 passed, extra rule decks run (drc 2 h 35 min); frozen: 706 cells added, 0 removed, resized or moved, 1017 nets rerouted"
release_1_1,crx_chip,sign-off (release 1.1),1.495,0.000,0.020,,0,95938,2916,2026-12-23 05:43,9cd63ca,"clean clone of 3c5fdf0 fast-forwarded to 9cd63ca: SIGNOFF OPEN crx_chip_eco, 29 passed, open only on the tool rows frozen (start equals the unchanged final layout) and routing top_layer; release bars not run"
release_1_1b,crx_core,release bars (release 1.1),0.389,0.000,0.088,,0,812782,38201,2026-12-23 08:04,a96ef84,"clean clone of a96ef84: make eco, the project checks of make eco-signoff (16 passed), make eco-release: SIGNOFF PASS crx_core_eco with --release, 30 passed, record 20 of 20; the command leaves the extra rule decks out at a release of over 10,000 cells"
release_1_1b,crx_chip,release bars (release 1.1),1.495,0.000,0.020,,0,95938,2916,2026-12-23 09:00,a96ef84,"same clone: SIGNOFF FAIL crx_chip_eco with --release, 30 passed, failed only on the tool rows frozen and routing top_layer; record 21 of 21"
release_1_1b,crx_core,sign-off (release 1.0),0.389,0.000,0.089,,0,802311,36888,2026-12-23 10:03,a96ef84,"same clone, make signoff of release 1.0 after the release bars: SIGNOFF PASS crx_core, 29 passed, figures of release_1_0"
release_1_1b,crx_chip,sign-off (release 1.0),1.495,0.000,0.020,,0,95938,2916,2026-12-23 10:46,a96ef84,"same clone: SIGNOFF OPEN crx_chip, 30 passed, open only on its routing tool row; 22 steps of make signoff passed"
release_1_2,crx_core,sign-off,0.263,0.000,0.082,2,0,809350,38416,2026-12-24 01:20,6c27e79,"clean clone of 6c27e79: make signoff SIGNOFF_ARGS=--record; SIGNOFF PASS crx_core, 28 passed"
release_1_2,crx_chip,sign-off,1.287,0.000,0.015,,0,97099,2915,2026-12-24 02:05,6c27e79,"same clone: SIGNOFF FAIL crx_chip, 28 passed, failed gatesim (9 of 24 gate-level runs from seed1, counters not reset), open on routing; 21 of 22 steps of make signoff passed"
release_1_2a,crx_core,sign-off,0.333,0.000,0.100,0,0,817560,38386,2026-12-24 04:24,1ed45cc,"clean clone of 1ed45cc: make signoff SIGNOFF_ARGS=--record; SIGNOFF PASS crx_core, 28 passed; global route without overflow"
release_1_2a,crx_chip,sign-off,1.433,0.000,0.089,,0,97261,2908,2026-12-24 04:55,1ed45cc,"same clone: SIGNOFF FAIL crx_chip, 28 passed, failed only on the pending row crx_chip:gatesim with nothing under it (96 of 96 gate-level runs pass), open on routing; 21 of 22 steps"
release_1_2b,crx_core,sign-off,0.333,0.000,0.100,0,0,817560,38386,2026-12-24 05:36,6bc9c23,"clean clone of 6bc9c23: make signoff SIGNOFF_ARGS=--record; SIGNOFF PASS crx_core, 28 passed"
release_1_2b,crx_chip,sign-off,1.433,0.000,0.089,,0,97261,2908,2026-12-24 06:07,6bc9c23,"same clone: SIGNOFF OPEN crx_chip, 29 passed, open only on its routing tool row; 22 of 22 steps of make signoff passed in 69 min"
release_1_2b,crx_core,release bars,0.333,0.000,0.100,0,0,817560,38386,2026-12-24 06:31,6bc9c23,"same clone, make release: SIGNOFF PASS crx_core with --release"
release_1_2b,crx_chip,release bars,1.433,0.000,0.089,,0,97261,2908,2026-12-24 06:57,6bc9c23,"same clone: SIGNOFF FAIL crx_chip with --release, 30 passed, failed only on its routing tool row (top_layer); record 21 of 21"
rel13_working_core,crx_core,sign-off,0.687,0.000,0.101,2,0,,37659,2026-12-24 11:40,2f85c67 (working build),"make chip-fill then make signoff-core in the working build, not a clean clone: SIGNOFF FAIL crx_core, 29 passed, failed only on record (setup 0.687 against the recorded 0.333 of release_1_2b); global route overflow 2 tracks on Metal2; the bench did not yet hold the sync_first part"
release_1_3,crx_core,sign-off,0.687,0.000,0.101,2,0,818884,37659,2026-12-24 16:18,4c76cc8,"clean clone of 4c76cc8: make signoff SIGNOFF_ARGS=--record; SIGNOFF PASS crx_core, 28 passed; global route overflow 2 tracks on Metal2 (pending)"
release_1_3,crx_chip,sign-off,1.326,0.000,0.029,,0,97029,2908,2026-12-24 16:50,4c76cc8,"same clone: SIGNOFF OPEN crx_chip, 29 passed, open only on its routing tool row; 22 of 22 steps of make signoff passed in 74 min"
release_1_3,crx_core,release bars,0.687,0.000,0.101,2,0,818884,37659,2026-12-24 17:18,4c76cc8,"same clone, make release: SIGNOFF PASS crx_core with --release, 29 passed, record 20 of 20"
release_1_3,crx_chip,release bars,1.326,0.000,0.029,,0,97029,2908,2026-12-24 17:52,4c76cc8,"same clone: SIGNOFF FAIL crx_chip with --release, 30 passed, failed only on its routing tool row (top_layer); record 21 of 21"
rel14_attempt_1,crx_core,sign-off,,,,,,,,2026-12-25 21:33,a049096,"clean clone of a049096, make signoff SIGNOFF_ARGS=--record, stopped: with a partial sign-off and CI beside it the kernel killed the reader of crx_core's rtl check for want of memory (SIGNOFF FAIL crx_core on rtl, 27 passed); not used"
release_1_4,crx_core,sign-off,0.687,0.000,0.101,2,0,818884,37659,2026-12-25 21:58,a049096,"clean clone of a049096: make signoff SIGNOFF_ARGS=--record; SIGNOFF PASS crx_core, 28 passed; global route overflow 2 tracks on Metal2 (pending)"
release_1_4,crx_chip,sign-off,1.326,0.000,0.029,,0,97029,2908,2026-12-25 22:36,a049096,"same clone: SIGNOFF OPEN crx_chip, 29 passed, open only on its routing tool row; chip-wide-space 0 TM2.bR markers; 23 of 23 steps of make signoff passed in 64 min"
release_1_4,crx_core,release bars,0.687,0.000,0.101,2,0,818884,37659,2026-12-25 23:04,a049096,"same clone, make release: SIGNOFF PASS crx_core with --release, 29 passed, record 20 of 20"
release_1_4,crx_chip,release bars,1.326,0.000,0.029,,0,97029,2908,2026-12-25 23:35,a049096,"same clone: SIGNOFF FAIL crx_chip with --release, 30 passed, failed only on its routing tool row (top_layer); record 21 of 21"

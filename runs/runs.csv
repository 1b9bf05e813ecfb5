run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,date,commit,notes
core_synth_1,crx_core,synthesis,0.000,0.000,,,,576494,35824,2026-12-21 07:17,7712706 (working tree),estimate of the synthesis at 7.352 ns (0.12 ns to spare); area without the macros; 6129 registers
core_place_1,crx_core,placement,-0.848,-54.071,-0.269,0.0987,,718629,42695,2026-12-21 07:20,7712706 (working tree),no setup repair in the placement stage; core_rst_n recovery through a buffer chain
core_place_2,crx_core,placement,0.000,0.000,-0.269,0.0987,,710474,42141,2026-12-21 07:19,7712706 (working tree),legalised then setup repair before detailed placement; worst +0.169 ns on core_rst_n recovery
core_gpl_2,crx_core,global placement,,,,0.0990,,,,2026-12-21 07:17,7712706 (working tree),scan stitched (4 chains); netlist equivalent to the RTL with scan_en 0
core_place_3,crx_core,placement,0.000,0.000,-0.264,0.0989,,714003,42009,2026-12-21 07:23,7712706 (working tree),RTL of 07:22 in build/core; worst +0.860 ns (ring read data); chains 4 x 1533; utilization 57.2% alone and 51.6% flat with the chip placement
core_place_4,crx_core,placement,0.000,0.000,-0.264,0.0993,,712618,41947,2026-12-21 07:28,7712706 (working tree),same RTL as core_place_3 with the delay cells no longer barred; worst +0.684 ns (state memory read data); all checks pass
core_grt_trial_1,crx_core,global route (trial),0.000,0.000,,4354,,,,2026-12-21 07:31,7712706 (working tree),scratch clock tree and global route of core_place_4; setup +0.230 ns after routing; overflow against adjusted capacity in the channel beside rings 2 to 5; all edges have free tracks
core_grt_trial_2,crx_core,global route (trial),0.000,0.000,,5360,,,,2026-12-21 07:33,7712706 (working tree),same with the core 3.84 um from the die edges (channel 123.52 um); worse, not kept
core_place_5,crx_core,placement,0.000,0.000,-0.267,0.0992,,715483,42154,2026-12-21 07:36,8be10dc (working tree),core_rst_n through a synchronizer of its own; worst recovery now +1.52 ns (was +0.17 to +1.1); worst setup +0.914 ns (ring read data); chains 4 x 1534; equivalence and early sign-off pass
core_route_trial_1,crx_core,detailed route (trial),0.000,0.000,,3967,0,,,2026-12-21 07:39,8be10dc (working tree),scratch clock tree and routing of core_place_5 with the stock stages; setup +0.541 ns at global route; no router violation; not kept

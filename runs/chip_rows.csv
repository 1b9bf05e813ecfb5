run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
chip_place_1,crx_chip,placement,-3.691,-46.547,0.069,,,73735,first placement; forwarded clock ideal and no setup repair
chip_place_2,crx_chip,placement,0.000,0.000,-0.623,,,73133,host clocks propagated before the tree; spi_cs_n multicycle; setup repair after resizing
chip_place_3,crx_chip,placement,0.000,0.000,-0.625,,,72442,ADC capture flops fixed beside their pads after the rows are cut; pad to flop spread 0.599 ns slow and 0.257 ns fast
chip_place_4,crx_chip,placement,-0.724,-2.777,-0.585,,,101795,scan chains stitched in 1780 um core; lane FIFO read paths in the 40 um west channel miss
chip_place_5,crx_chip,placement,0.000,0.000,-0.631,,,112364,scan chains stitched; core 1800 um with 50 um side channels
chip_place_6,crx_chip,placement,0.000,0.000,,,,,unit regions released before repair; 2000 repair buffers legalized up to 608 um away
chip_cts_1,crx_chip,clock tree,-5.679,,-4.442,,,,regions kept tree buffers out of the channels; core_clk 56 levels 4.4 to 12.3 ns
chip_cts_2,crx_chip,clock tree,0.000,,-2.561,,,,regions released; ADC skew over both edges 0.62/0.60/0.51 ns slow; before repair
chip_cts_3,crx_chip,clock tree,0.000,0.000,0.102,,,,dlygate4sd3 on each ADC I flop (skew 0.03 to 0.15); host pad drivers; host spread 1.196 slow
chip_cts_4,crx_chip,clock tree,0.000,0.000,0.100,,,,host pairs beside their pads; host spread 1.203 slow (forwarded clock early)
chip_cts_5,crx_chip,clock tree,0.000,0.000,0.101,,,114224,host_clk_q delayed; all figures met; core insertion 3.372; shift hold -1.030 found
chip_cts_6,crx_chip,clock tree,0.000,0.000,0.101,,,114549,buffer distance 300 (core insertion 2.806); shift-mode hold repair
chip_grt_1,crx_chip,global route,,,,192658,,,boundary registers and logic spread round the block; 4.29 m of wire
chip_place_7,crx_chip,placement,0.000,0.000,,,,,cells join the unit of their neighbours; 789 repair buffers
chip_cts_7,crx_chip,clock tree,0.000,0.000,-0.954,,,94661,scan hop core_clk to host_clk; host paths rebuffered (spread 1.988 slow)
chip_cts_8,crx_chip,clock tree,0.000,0.000,0.053,,,94512,host flops in own chain segments; host gates kept; dividers and muxes fixed by the host pads; host spread 1.184
chip_cts_9,crx_chip,clock tree,0.000,0.000,0.110,,,94752,host trees balanced on output delays; all figures met (host 0.774 slow)
chip_grt_2,crx_chip,global route,0.000,0.000,0.109,0,,95436,hold repair padded ADC pins unevenly; lane 2 data spread 0.894 slow
chip_grt_3,crx_chip,global route,0.000,0.000,0.111,0,,95864,same dlygate4sd3 on every ADC data pin; all figures met; 514.9 mm of global route
chip_route_1,crx_chip,detailed route,0.000,0.000,0.027,0,0,96865,ports on the bond pads alone; routed and extracted; 28 antenna nets repaired; all figures met; shift hold 0.039; kit DRC fails only its 13 density rules (no fill; crx_core layout empty)
chip_route_2,crx_chip,detailed route,0.000,0.000,0.108,0,0,94666,crx_core's routed views (block tree 0.42 to 1.73 ns at slow); block pin early at 1.24 ns; figures with read-back parasitics; flat hold met in both modes; host spread 0.999 slow
chip_route_3,crx_chip,detailed route,0.000,0.000,0.108,0,0,94684,host clock balanced with one delay cell; host spread 0.760 slow 0.496 fast; flat insertion 3.109 ns slow; flat skew 1.377 slow from five root-gate enable registers in crx_core

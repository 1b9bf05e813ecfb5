run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
chip_place_1,crx_chip,placement,-3.691,-46.547,0.069,,,73735,first placement; forwarded clock ideal and no setup repair
chip_place_2,crx_chip,placement,0.000,0.000,-0.623,,,73133,host clocks propagated before the tree; spi_cs_n multicycle; setup repair after resizing
chip_place_3,crx_chip,placement,0.000,0.000,-0.625,,,72442,ADC capture flops fixed beside their pads after the rows are cut; pad to flop spread 0.599 ns slow and 0.257 ns fast
chip_place_4,crx_chip,placement,-0.724,-2.777,-0.585,,,101795,scan chains stitched in 1780 um core; lane FIFO read paths in the 40 um west channel miss
chip_place_5,crx_chip,placement,0.000,0.000,-0.631,,,112364,scan chains stitched; core 1800 um with 50 um side channels

name,figure,value
crx_chip,bench_activity_end_ns,323367
crx_chip,bench_activity_start_ns,63371
crx_chip,bench_cycles,35364
crx_chip,bench_idle_end_ns,60510
crx_chip,bench_idle_start_ns,20510
crx_chip,bench_replay_speed,2
crx_chip,cell_area_um2,97028.7
crx_chip,core_area_um2,3.31626e+06
crx_chip,die_area_um2,6.3504e+06
crx_chip,excepted_endpoints,2157
crx_chip,exceptions,26
crx_chip,hold_slack_ns,0.028589
crx_chip,max_delays_ns,82.352
crx_chip,period_ns,7.352
crx_chip,power_mw,91.9578
crx_chip,setup_slack_ns,1.32567
crx_chip,synth_cells,2908
crx_chip,timed_endpoints,5235
crx_chip,wire_length_um,387831
crx_chip_eco,bench_activity_end_ns,323367
crx_chip_eco,bench_activity_start_ns,63371
crx_chip_eco,bench_cycles,35364
crx_chip_eco,bench_idle_end_ns,60510
crx_chip_eco,bench_idle_start_ns,20510
crx_chip_eco,bench_replay_speed,2.05
crx_chip_eco,cell_area_um2,95938.2
crx_chip_eco,core_area_um2,3.31626e+06
crx_chip_eco,die_area_um2,6.3504e+06
crx_chip_eco,excepted_endpoints,2155
crx_chip_eco,exceptions,26
crx_chip_eco,hold_slack_ns,0.02003
crx_chip_eco,max_delays_ns,82.352
crx_chip_eco,period_ns,7.352
crx_chip_eco,power_mw,86.7132
crx_chip_eco,setup_slack_ns,1.49499
crx_chip_eco,synth_cells,2916
crx_chip_eco,timed_endpoints,5234
crx_chip_eco,wire_length_um,388528
crx_core,bench_activity_end_ns,323367
crx_core,bench_activity_start_ns,63371
crx_core,bench_cycles,35364
crx_core,bench_idle_end_ns,60510
crx_core,bench_idle_start_ns,20510
crx_core,bench_replay_speed,2
crx_core,cell_area_um2,818884
crx_core,core_area_um2,2.42323e+06
crx_core,die_area_um2,2.802e+06
crx_core,excepted_endpoints,0
crx_core,exceptions,3
crx_core,hold_slack_ns,0.100667
crx_core,period_ns,7.352
crx_core,power_mw,75.2546
crx_core,setup_slack_ns,0.68678
crx_core,synth_cells,37659
crx_core,timed_endpoints,33252
crx_core,wire_length_um,2.84854e+06
crx_core_eco,bench_activity_end_ns,323367
crx_core_eco,bench_activity_start_ns,63371
crx_core_eco,bench_cycles,35364
crx_core_eco,bench_idle_end_ns,60510
crx_core_eco,bench_idle_start_ns,20510
crx_core_eco,bench_replay_speed,2.05
crx_core_eco,cell_area_um2,812782
crx_core_eco,core_area_um2,2.42323e+06
crx_core_eco,die_area_um2,2.802e+06
crx_core_eco,excepted_endpoints,0
crx_core_eco,exceptions,3
crx_core_eco,hold_slack_ns,0.08814
crx_core_eco,period_ns,7.352
crx_core_eco,power_mw,66.7195
crx_core_eco,setup_slack_ns,0.389339
crx_core_eco,synth_cells,38201
crx_core_eco,timed_endpoints,33012
crx_core_eco,wire_length_um,2.92939e+06

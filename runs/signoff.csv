name,figure,value
crx_chip,bench_activity_end_ns,323367
crx_chip,bench_activity_start_ns,63371
crx_chip,bench_cycles,35364
crx_chip,bench_idle_end_ns,60510
crx_chip,bench_idle_start_ns,20510
crx_chip,bench_replay_speed,2.05
crx_chip,cell_area_um2,97473.2
crx_chip,core_area_um2,3.2387e+06
crx_chip,die_area_um2,6.25e+06
crx_chip,excepted_endpoints,2154
crx_chip,exceptions,27
crx_chip,hold_slack_ns,0.087085
crx_chip,max_delays_ns,82.352
crx_chip,multicycles,3
crx_chip,period_ns,7.352
crx_chip,power_mw,87.7131
crx_chip,setup_slack_ns,1.41658
crx_chip,synth_cells,2911
crx_chip,timed_endpoints,5229
crx_chip,wire_length_um,404073
crx_core,bench_activity_end_ns,323367
crx_core,bench_activity_start_ns,63371
crx_core,bench_cycles,35364
crx_core,bench_idle_end_ns,60510
crx_core,bench_idle_start_ns,20510
crx_core,bench_replay_speed,2.05
crx_core,cell_area_um2,806660
crx_core,core_area_um2,2.42323e+06
crx_core,die_area_um2,2.802e+06
crx_core,excepted_endpoints,0
crx_core,exceptions,3
crx_core,hold_slack_ns,0.065392
crx_core,period_ns,7.352
crx_core,power_mw,67.4627
crx_core,setup_slack_ns,0.754242
crx_core,synth_cells,36888
crx_core,timed_endpoints,32612
crx_core,wire_length_um,3.00987e+06

name,figure,value
crx_chip,bench_activity_end_ns,323367
crx_chip,bench_activity_start_ns,63371
crx_chip,bench_cycles,35364
crx_chip,bench_idle_end_ns,60510
crx_chip,bench_idle_start_ns,20510
crx_chip,bench_replay_speed,2.05
crx_chip,cell_area_um2,94773.4
crx_chip,core_area_um2,3.2387e+06
crx_chip,die_area_um2,6.25e+06
crx_chip,excepted_endpoints,3120
crx_chip,exceptions,27
crx_chip,hold_slack_ns,0.094755
crx_chip,max_delays_ns,82.352
crx_chip,multicycles,3
crx_chip,period_ns,7.352
crx_chip,power_mw,87.1517
crx_chip,setup_slack_ns,0.837384
crx_chip,synth_cells,2943
crx_chip,timed_endpoints,5228
crx_chip,wire_length_um,420416
crx_core,bench_activity_end_ns,323367
crx_core,bench_activity_start_ns,63371
crx_core,bench_cycles,35364
crx_core,bench_idle_end_ns,60510
crx_core,bench_idle_start_ns,20510
crx_core,bench_replay_speed,2.05
crx_core,cell_area_um2,804042
crx_core,core_area_um2,2.42323e+06
crx_core,die_area_um2,2.802e+06
crx_core,excepted_endpoints,0
crx_core,exceptions,3
crx_core,hold_slack_ns,0.097641
crx_core,period_ns,7.352
crx_core,power_mw,66.9237
crx_core,setup_slack_ns,0.334469
crx_core,synth_cells,37448
crx_core,timed_endpoints,32618
crx_core,wire_length_um,2.83521e+06

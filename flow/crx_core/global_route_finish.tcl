# Setup repair on the global routes sizes and buffers after the stage's own
# slew and capacitance repair, and nothing checks those again, so they are
# repaired once more here.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
detailed_placement
global_route -end_incremental

# antennas, with a margin on the ratio because the kit's deck counts more
# strictly than the router
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# figures on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

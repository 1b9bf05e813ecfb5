# global placement ends with some cells still over the macros, so legalise
# first, then repair setup on real positions; the detailed placement stage
# legalises the repair's own cells
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) -verbose
report_worst_slack -max -digits 3

# antenna repair on the global routes
# The margin of 30% leaves room for the detailed routes, which run longer than the global ones.
repair_antennas -ratio_margin 30 -iterations 5
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

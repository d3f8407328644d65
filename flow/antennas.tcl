# antenna repair on the global routes
# The margin of 30% leaves room for the detailed routes, which run longer than the global ones.
repair_antennas -ratio_margin 30 -iterations 5
check_placement -verbose

# hold once more with the diodes in
# A diode on a clock net delays its registers, and the hold repair before it had left a path into an
# SRAM at -0.028 ns.
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

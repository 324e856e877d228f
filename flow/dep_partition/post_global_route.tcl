# HOLD AFTER ANTENNA REPAIR
# The flow's antenna repair lifts long port nets to faster layers after its hold repair, which
# left an input register with 4 ps of hold slack where 60 had been repaired. Hold is repaired
# again here, and the nets that this reroutes are protected by diodes, which slow nothing down.
estimate_parasitics -global_routing
report_worst_slack -min
global_route -start_incremental
repair_timing -hold -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental

# ANTENNA MARGIN
# Detailed routes run longer than their guides, and each repair after detailed routing costs
# another routing pass, so nets are held 30% under the ratio limit here.
repair_antennas -iterations 5 -ratio_margin 30 -diode_only
check_placement
check_antennas

estimate_parasitics -global_routing
report_worst_slack -min
report_worst_slack -max

# SPARES AFTER REPAIR
# Repair at global route is the last to add cells, so spare coverage is checked once more, and the nets of
# new groups and of legalised cells are routed incrementally.
global_route -start_incremental
source $::env(TOP_FLOW)/spare_coverage.tcl
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_spares.rpt

# JUDGEMENT AT GLOBAL ROUTE
# Setup at the slow corner and hold at the fast one, with the worst paths, before detailed routing starts.
estimate_parasitics -global_routing
set stream [open $::env(REPORTS_DIR)/5_1_grt_corners.rpt w]
foreach {corner kind} {slow max fast min slow min fast max} {
  set scene [sta::find_scene $corner]
  puts $stream [format "%s %s: worst slack %.3f ns, total negative slack %.3f ns" $corner $kind \
    [expr { 1e9 * [sta::worst_slack_scene $scene $kind] }] [expr { 1e9 * [sta::total_negative_slack_scene_cmd $scene $kind] }]]
}
close $stream
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $::env(REPORTS_DIR)/5_1_grt_setup_ends.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end > $::env(REPORTS_DIR)/5_1_grt_hold_ends.rpt
report_checks -path_delay max -scenes slow -fields {slew cap fanout} > $::env(REPORTS_DIR)/5_1_grt_setup_path.rpt
report_clock_skew -scenes slow > $::env(REPORTS_DIR)/5_1_grt_skew.rpt

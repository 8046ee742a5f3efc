source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] tree.tcl]

# over the partitions only M7 is free, so nets that cross the south half detour along the strips above and below the
# partitions, and their global routes are far longer than placement's estimate (a seam store's scan enable reached
# 2.46 ns of slew once routed, run top-p6); slew, capacitance and setup are repaired again on the global routes, and
# hold waits for the routed layout, one corner a session
report_worst_slack -max
report_tns
report_worst_slack -min

repair_design -verbose
global_route -start_incremental
detailed_placement -max_displacement {200 100}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement -max_displacement {200 100}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    > $::env(REPORTS_DIR)/5_1_grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    > $::env(REPORTS_DIR)/5_1_grt_hold.rpt
puts [clock_tree_summary]
report_worst_slack -max
report_tns
report_worst_slack -min
puts [cell_mix]

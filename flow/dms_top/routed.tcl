source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] tree.tcl]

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


source [file join [file dirname [info script]] setup.tcl]

# chains again by clock leaf, which left 145 scan links short of hold at the fast corner where stitching by place left 2,398
restitch_by_clock_leaf [port_names scan_in*] [port_names scan_out*]

# port budgets count from the mean arrival at the registers, which exists only now
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
estimate_parasitics -placement

puts [clock_tree_summary]

# setup at the slow corner, hold at the fast one with the margin of the configuration
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
puts [cell_mix]

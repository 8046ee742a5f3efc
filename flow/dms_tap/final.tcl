source [file join [file dirname [info script]] setup.tcl]

# the report above read the parasitics into one corner only, so each corner reads them again
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

write_block_report [file join $::env(REPORTS_DIR) dms_tap_final.rpt] 20
set stream [open [file join $::env(REPORTS_DIR) dms_tap_final.rpt] a]
puts $stream [clock_tree_summary]
close $stream
puts [clock_tree_summary]
report_worst_slack -max
report_tns
report_worst_slack -min

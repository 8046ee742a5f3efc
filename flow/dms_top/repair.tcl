source [file join [file dirname [info script]] setup.tcl]

estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max
report_tns
adopt_into_fences

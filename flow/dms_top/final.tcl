source [file join [file dirname [info script]] setup.tcl]

write_final_report [file join $::env(REPORTS_DIR) dms_top_final.rpt]

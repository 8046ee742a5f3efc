source [file join [file dirname [info script]] setup.tcl]

swap_scan_flops scan_en

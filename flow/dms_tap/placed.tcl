source [file join [file dirname [info script]] setup.tcl]

# supply pins of port and repair buffers
global_connect

# reports
puts [cell_mix]
write_block_report [file join $::env(REPORTS_DIR) dms_tap_placed.rpt] 20

# the placed block must be whole and fully constrained
check_placed_block [list $::env(BLOCK_SDC)] $::constraint_modes

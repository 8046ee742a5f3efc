source [file join [file dirname [info script]] setup.tcl]

# port, repair and timing buffers came after the grid
global_connect

# reports
puts [cell_mix]
write_block_report [file join $::env(REPORTS_DIR) dms_top_placed.rpt] 20

# the placed top must be whole and fully constrained
check_placed_block [list $::env(TOP_SDC)] $::signoff_modes

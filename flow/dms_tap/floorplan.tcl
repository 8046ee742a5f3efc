source [file join [file dirname [info script]] setup.tcl]

# core from the synthesized area; timing-driven placement removes every buffer that synthesis put in
set cell_area [netlist_cell_area {BUF* HB*}]
set scan_area [scan_swap_area]
set placed_area [expr {($cell_area + $scan_area) * $::placement_growth}]
lassign [core_size [expr {$placed_area / $::core_utilization}] $::core_aspect] width height
puts [format "synthesized cells %.1f um2 without buffers, scan swap %.1f um2, placed estimate %.1f um2" $cell_area $scan_area $placed_area]
set_core_outline $width $height $::core_margin

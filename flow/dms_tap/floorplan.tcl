source [file join [file dirname [info script]] setup.tcl]

# core from the synthesized area and the measured growth to the routed layout; timing-driven placement removes every
# buffer that synthesis put in
set cell_area [netlist_cell_area {BUF* HB*}]
set scan_area [scan_swap_area]
set final_area [expr {($cell_area + $scan_area) * $::final_growth}]
lassign [core_size [expr {$final_area / $::core_utilization}] $::core_aspect] width height
puts [format "synthesized cells %.1f um2 without buffers, scan swap %.1f um2, routed estimate %.1f um2" $cell_area $scan_area $final_area]
set_core_outline $width $height $::core_margin

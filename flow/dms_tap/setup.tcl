foreach library {floorplan scan checks report} {
    source [file join $::env(FLOW_LIB_DIR) $library.tcl]
}

# floorplan
set ::core_utilization 0.58
set ::core_aspect 1.5
set ::core_margin 1.08
# repair buffers and taps add about 6% to the scan netlist by the end of placement
set ::placement_growth 1.06

# supply straps, in um from the core's lower left corner
set ::strap_m5 {offset 2.7 pitch 5.4 width 0.12 spacing 0.072}
set ::strap_m6 {offset 2.7 pitch 10.8 width 0.288 spacing 0.096}

# scan
set ::scan_max_length 1000
set ::constraint_modes {flow high low shift}

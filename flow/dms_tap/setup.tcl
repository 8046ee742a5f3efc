foreach library {floorplan scan checks report} {
    source [file join $::env(FLOW_LIB_DIR) $library.tcl]
}

# floorplan
set ::core_utilization 0.58
set ::core_aspect 1.5
set ::core_margin 1.08
# the core is sized for the routed cell area: in run tap-r4 the routed partition held 5,255.9 um2 of cells against
# 4,559.3 um2 of synthesized cells without buffers plus the scan swap (a growth of 1.153: 1.046 by the end of
# placement, then 1.102 from the clock tree, hold repair and the ECO stage), which gives a core of 77.76 x 116.64 um
# and a die of 79.92 x 118.80 um (9,494 um2) at 58%
set ::final_growth 1.153

# supply straps, in um from the core's lower left corner
set ::strap_m5 {offset 2.7 pitch 5.4 width 0.12 spacing 0.072}
set ::strap_m6 {offset 2.7 pitch 10.8 width 0.288 spacing 0.096}

# scan
set ::scan_max_length 1000
set ::constraint_modes {flow high low shift}

set_units -time ps -capacitance fF
source /opt/signoff/sdc.tcl

# sign-off names high, low or shift; the flow runs high-mode periods with scan_en left free
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set timing_view [expr {[info exists ::env(TIMING_VIEW)] && $::env(TIMING_VIEW)}]

# clocks
if {$mode eq "shift" && $timing_view} {
    # a timing view relates every arc of a clock to each port that the clock is defined on, so each port gets a
    # copy of clk_scan of its own
    create_clock -name clk_scan -period 10000 [get_ports clk_core]
    create_clock -name clk_scan_tap -period 10000 [get_ports clk_tap]
    set core_clock clk_scan
    set tap_clock clk_scan_tap
} elseif {$mode eq "shift"} {
    # shift mode: the top's root scan muxes send clk_scan into both clock ports
    create_clock -name clk_scan -period 10000 [get_ports {clk_core clk_tap}]
    set core_clock clk_scan
    set tap_clock clk_scan
} elseif {$mode in {high low flow}} {
    create_clock -name clk_core -period [expr {$mode eq "low" ? 1250 : 1000}] [get_ports clk_core]
    create_clock -name clk_tap -period [expr {$mode eq "low" ? 4000 : 3200}] [get_ports clk_tap]
    set core_clock clk_core
    set tap_clock clk_tap
} else {
    error "dms_tap.sdc: unknown mode $mode"
}
set core_period [get_property [get_clocks $core_clock] period]
set tap_period [get_property [get_clocks $tap_clock] period]

foreach clock [get_clocks *] {
    set_clock_uncertainty -setup [expr {0.03 * [get_property $clock period]}] $clock
    set_clock_uncertainty -hold 10 $clock
}
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# test controls
if {$mode in {high low}} {
    # functional modes: scan flops take D and the clock gates follow their enables
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # shift mode: scan flops take SI and every clock gate is open
    set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
# timing views are written with TIMING_VIEW=1, because a driving cell on the clock ports would enter every arc of the view
if {!$timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# link inputs
set link_inputs [get_ports {link_data* link_valid link_sof link_sol link_eof}]
set tap_side [at_mean_arrival $tap_clock]
set_input_delay {*}$tap_side -max [expr {max(0.45 * $tap_period, 150)}] $link_inputs
set_input_delay {*}$tap_side -min 150 $link_inputs

# line buffer, pixel, seam, configuration and status ports
set core_inputs [get_ports {lb_rdata* px_ready seam_w_data* seam_w_hit seam_w_invalid seam_e_data* seam_e_hit seam_e_invalid
                            cfg_* rst_core_n}]
set core_outputs [get_ports {lb_addr* lb_rd lb_we* lb_wdata* lb_line* lb_frame px_data* px_valid px_sof px_eol
                             seam_w_line* seam_w_frame seam_e_line* seam_e_frame stat_*}]
set core_side [at_mean_arrival $core_clock]
set_input_delay {*}$core_side -max [expr {0.35 * $core_period}] $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max [expr {0.40 * $core_period}] $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# scan chains
# each chain is timed against the clock of its own flops, and one that is not yet stitched against clk_core
proc scan_chain_clock {clock_pins} {
    if {[llength $clock_pins] == 0} {
        return ""
    }
    foreach clock [get_property [lindex $clock_pins 0] clocks] {
        return [get_name $clock]
    }
    return ""
}
foreach port [get_ports scan_in*] {
    set first_flop [get_cells -of_objects [get_fanout -from $port -endpoints_only -flat]]
    set side $core_side
    if {[scan_chain_clock [get_pins -of_objects $first_flop -filter "lib_pin_name == CLK"]] eq $tap_clock} {
        set side $tap_side
    }
    set period [get_property [get_clocks [lindex $side 1]] period]
    set_input_delay {*}$side -max [expr {0.35 * $period}] $port
    set_input_delay {*}$side -min 0 $port
}
foreach port [get_ports scan_out*] {
    set side $core_side
    if {[scan_chain_clock [get_fanin -to $port -startpoints_only -flat]] eq $tap_clock} {
        set side $tap_side
    }
    set period [get_property [get_clocks [lindex $side 1]] period]
    set_output_delay {*}$side -max [expr {0.40 * $period}] $port
    set_output_delay {*}$side -min 0 $port
}

# scan enable
set scan_enable [get_ports scan_en]
if {$mode eq "flow"} {
    # scan_en changes only at the scan clock's rate, so the flow gives its buffer tree the whole core period
    set_input_delay {*}$core_side 0 $scan_enable
    # every sign-off mode holds scan_en by case analysis, so its hold is left out here; it would cost a hold buffer at each of the 6,700 SE pins
    set_false_path -hold -from $scan_enable
} else {
    set_input_delay {*}$core_side -max [expr {0.35 * $core_period}] $scan_enable
    set_input_delay {*}$core_side -min 0 $scan_enable
}

# link reset
# link_rst_n is asynchronous and enters through a two-flop synchronizer; the bound is one clk_core period
set_max_delay -ignore_clock_latency $core_period -from [get_ports link_rst_n]
# a synchronizer takes any arrival, so there is no hold requirement
set_false_path -hold -from [get_ports link_rst_n]

# crossings between clk_tap and clk_core
if {$mode ne "shift"} {
    # link words reach clk_core through a FIFO with Gray-coded pointers and two-flop synchronizers; the bound is one clk_core period
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_tap] -to [get_clocks clk_core]
    # the read pointer returns to clk_tap through Gray code and two-flop synchronizers; the bound is one clk_core period
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_tap]
    # the synchronizers take any arrival, so there is no hold requirement
    set_false_path -hold -from [get_clocks clk_tap] -to [get_clocks clk_core]
    # the synchronizers take any arrival, so there is no hold requirement
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tap]
}

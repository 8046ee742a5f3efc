set_units -time ps -capacitance fF
source /opt/signoff/sdc.tcl

# sign-off names high, low or shift; the flow runs a merged mode with high-mode periods
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set timing_view [expr {[info exists ::env(TIMING_VIEW)] && $::env(TIMING_VIEW)}]
set functional [expr {$mode in {high low flow}}]

# periods, set here because OpenSTA knows a generated clock's period only once it has timed the design
set core_period [expr {$mode eq "low" ? 1250 : 1000}]
set cfg_period [expr {2 * $core_period}]
set tap_period [expr {$mode eq "low" ? 4000 : 3200}]
set scan_period 10000
set periods {}

# clock root pins
set root u_clock_root
set hi_enable_pin $root.u_gate_hi.u_and/B
set lo_enable_pin $root.u_gate_lo.u_and/B
set core_pin $root.u_mux_core.u_ao22/Y
set cfg_pin $root.u_mux_cfg.u_ao22/Y

# pll clocks
if {$functional} {
    create_clock -name clk_hi -period 1000 [get_ports clk_hi]
    create_clock -name clk_lo -period 1250 [get_ports clk_lo]
    dict set periods clk_hi 1000
    dict set periods clk_lo 1250
}

# glitch-free mux select
if {$mode in {high flow}} {
    # high and flow modes: the clk_hi gate of the glitch-free mux is open
    set_case_analysis 1 [get_pins $hi_enable_pin]
    # high and flow modes: clk_lo stops at its closed gate and reaches only the mux's own synchronizers
    set_case_analysis 0 [get_pins $lo_enable_pin]
} elseif {$mode eq "low"} {
    # low mode: the clk_hi gate of the glitch-free mux is closed
    set_case_analysis 0 [get_pins $hi_enable_pin]
    # low mode: the clk_lo gate is open, so clk_core follows clk_lo
    set_case_analysis 1 [get_pins $lo_enable_pin]
}

# test controls
if {$mode in {high low}} {
    # functional modes: every root scan mux passes its functional clock
    set_case_analysis 0 [get_ports test_mode]
    # functional modes: scan flops take D and the clock gates follow their enables
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # shift mode: every root scan mux passes clk_scan and the SRAM chip enables are held low
    set_case_analysis 1 [get_ports test_mode]
    # shift mode: scan flops take SI and every clock gate is open
    set_case_analysis 1 [get_ports scan_en]
}

# clk_core
set core_clock clk_core
if {$timing_view && $mode in {high low}} {
    # a timing view relates its arcs only to clocks defined on ports, so the clk_core registers are timed from
    # clk_hi or clk_lo through the mux, as the flow does before the tree
    set core_clock [expr {$mode eq "low" ? "clk_lo" : "clk_hi"}]
} elseif {$mode in {high low} || ($mode eq "flow" && $tree_built)} {
    set core_master [expr {$mode eq "low" ? "clk_lo" : "clk_hi"}]
    # clk_core is the mux output after its scan mux; the flow defines it only once the tree is built (CTS-0114)
    create_generated_clock -name clk_core -source [get_ports $core_master] -master_clock $core_master \
        -divide_by 1 [get_pins $core_pin]
    dict set periods clk_core $core_period
} elseif {$mode eq "flow"} {
    set core_clock clk_hi
}

# clk_cfg and its forwarded copy
if {$functional} {
    # clk_cfg is clk_core divided by two, defined after the divider on the output of its scan mux
    create_generated_clock -name clk_cfg -source [get_pins $core_pin] -master_clock $core_clock \
        -divide_by 2 [get_pins $cfg_pin]
    # the AXI4-Lite interface is timed against clk_cfg as it leaves on clk_cfg_out
    create_generated_clock -name clk_cfg_out -source [get_pins $cfg_pin] -master_clock clk_cfg \
        -divide_by 1 [get_ports clk_cfg_out]
    dict set periods clk_cfg $cfg_period
    dict set periods clk_cfg_out $cfg_period
}

# tap link clocks
if {$functional} {
    foreach k {0 1 2 3} {
        create_clock -name clk_tap$k -period $tap_period [get_ports clk_tap$k]
        dict set periods clk_tap$k $tap_period
    }
}

# scan clock
if {$mode in {shift flow}} {
    create_clock -name clk_scan -period $scan_period [get_ports clk_scan]
    dict set periods clk_scan $scan_period
}
if {$mode eq "shift"} {
    # shift mode: clk_cfg_out forwards clk_scan through the cfg scan mux and is declared so that its port counts as a clock
    create_generated_clock -name clk_cfg_out -source [get_ports clk_scan] -master_clock clk_scan \
        -divide_by 1 [get_ports clk_cfg_out]
    dict set periods clk_cfg_out $scan_period
}

if {$mode eq "flow"} {
    # flow only: test_mode is left free, so clk_scan shares every root scan mux with a functional clock
    set_clock_groups -physically_exclusive -group [get_clocks clk_scan] \
        -group [get_clocks [list clk_hi clk_lo clk_cfg clk_cfg_out clk_tap0 clk_tap1 clk_tap2 clk_tap3 $core_clock]]
}

# uncertainty
dict for {clock period} $periods {
    set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $clock]
    set_clock_uncertainty -hold 10 [get_clocks $clock]
}

# drivers and loads
# timing views are written with TIMING_VIEW=1, because a driving cell on the clock ports would enter every arc of the view
if {!$timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM has a typical view only, so its cells carry twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# tap links
foreach k {0 1 2 3} {
    set ports [get_ports [list tap${k}_data* tap${k}_valid tap${k}_sof tap${k}_sol tap${k}_eof]]
    set clock [expr {$mode eq "shift" ? "clk_scan" : "clk_tap$k"}]
    set outside [at_mean_arrival $clock]
    # a tap clock reaches no register of the top's own, so the mean arrival has no register to count from and falls
    # back to the ideal edge; the link registers sit in the partition, whose view counts its own tree from this pin
    if {$tree_built && "-reference_pin" ni $outside} {
        lappend outside -reference_pin [get_pins u_tap$k/clk_tap]
    }
    set_input_delay {*}$outside -max [expr {0.45 * [dict get $periods $clock]}] $ports
    set_input_delay {*}$outside -min 150 $ports
}

# output stream
set stream_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser m_axis_tid*}]
set clock [expr {$mode eq "shift" ? "clk_scan" : $core_clock}]
set budget [expr {0.65 * [dict get $periods $clock]}]
set outside [at_mean_arrival $clock]
set_input_delay {*}$outside -max $budget [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$outside -max $budget $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# axi4-lite and irq, against the forwarded clock
set control_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready
                                s_axil_araddr* s_axil_arvalid s_axil_rready}]
set control_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready
                                 s_axil_rdata* s_axil_rresp* s_axil_rvalid irq}]
set clock [expr {$mode eq "shift" ? "clk_scan" : "clk_cfg_out"}]
set budget [expr {0.40 * [dict get $periods $clock]}]
set outside [at_mean_arrival $clock]
set_input_delay {*}$outside -max $budget $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max $budget $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs

# scan ports, against clk_scan where it runs and clk_core elsewhere
set clock [expr {$mode in {shift flow} ? "clk_scan" : $core_clock}]
set budget [expr {0.40 * [dict get $periods $clock]}]
set outside [at_mean_arrival $clock]
set_input_delay {*}$outside -max $budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
if {$mode eq "flow"} {
    set_input_delay {*}$outside -max $budget [get_ports {scan_en test_mode}]
    set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
    # flow only: no data path ends at the forwarded clock's port, and a delay against its master keeps check_setup from listing it
    set_output_delay 0 -clock clk_cfg [get_ports clk_cfg_out]
}

# asynchronous inputs
set async_inputs [get_ports {rst_n rst_tap0_n rst_tap1_n rst_tap2_n rst_tap3_n rate_sel}]
# resets and rate_sel enter through two-flop synchronizers; the bound is one clk_core period
set_max_delay -ignore_clock_latency 1000 -from $async_inputs
# a synchronizer takes any arrival, so there is no hold requirement
set_false_path -hold -from $async_inputs

# crossings between clocks
if {$functional} {
    foreach {from to} {clk_lo clk_hi clk_hi clk_lo} {
        # the glitch-free mux hands each enable to the other side through a two-flop synchronizer; the bound is one clk_hi period
        set_max_delay -ignore_clock_latency 1000 -from [get_clocks $from] -to [get_clocks $to]
        # the synchronizer takes any arrival, so there is no hold requirement
        set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
}

# crossings inside the partitions
# these bounds apply wherever the partitions' own cells are read, hierarchically or flattened, as in flat timing.
# a dms_tap read as a Liberty macro (the flow and sign-off) holds no crossing, so there the block is left out
set tap_macros [get_cells -quiet -filter "is_hierarchical == 0" {u_tap0 u_tap1 u_tap2 u_tap3}]
if {$functional && ![llength $tap_macros]} {
    foreach k {0 1 2 3} {
        # link words cross to clk_core through Gray-coded FIFO pointers and synchronizers; the bound is one clk_core period
        set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_tap$k] -to [get_clocks $core_clock]
        # the read pointer returns to clk_tap through Gray code and synchronizers; the bound is one clk_core period
        set_max_delay -ignore_clock_latency $core_period -from [get_clocks $core_clock] -to [get_clocks clk_tap$k]
        # the synchronizers take any arrival, so there is no hold requirement
        set_false_path -hold -from [get_clocks clk_tap$k] -to [get_clocks $core_clock]
        # the synchronizers take any arrival, so there is no hold requirement
        set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks clk_tap$k]
    }
}

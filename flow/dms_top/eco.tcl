source $::env(FLOW_LIB_DIR)/eco.tcl
source $::env(FLOW_LIB_DIR)/report.tcl
source $::env(FLOW_LIB_DIR)/floorplan.tcl

# a step is a mode and a kind of repair (high_setup, shift_hold) or a plain stage (legalize, route)
set step $::env(ECO_STEP)
lassign [split $step _] mode kind

# one corner a session: with both loaded, the divided and forwarded clocks took the slow corner's latency
# at the fast one too, and repair saw hold misses that no sign-off corner has
if {$kind in {setup hold}} {
    set corner [expr {$kind eq "setup" ? "slow" : "fast"}]
    set tag [dict get {slow SS fast FF} $corner]
    set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    define_corners $corner
    foreach vt {LVT RVT SLVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner $library_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
        }
        read_liberty -corner $corner $library_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    read_liberty -corner $corner $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
    read_liberty -corner $corner $::env(TAP_VIEWS)/dms_tap_$corner.lib
}
read_db $::env(ECO_IN)
set_thread_count $::env(NUM_CORES)

# repairs of one mode on the extracted parasitics of the routed database; nets that a round adds or splits
# are short and are timed on their pins alone until the next extraction
if {$kind in {setup hold}} {
    set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}]
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    source $::env(ECO_SDC)
    if {$mode in {high low}} {
        source [file join [file dirname $::env(ECO_SDC)] dms_top_functional.sdc]
    }
    read_spef -corner $corner $::env(ECO_SPEF)
    report_worst_slack -max
    report_worst_slack -min
    write_footprints $::env(ECO_FOOTPRINTS)
}
switch $kind {
    setup {
        repair_timing -setup -setup_margin 10 -verbose
    }
    hold {
        repair_timing -hold -hold_margin 8 -verbose
    }
}
switch $step {
    legalize {
        detailed_placement -max_displacement {200 100}
        check_placement -verbose
        unroute_touched_nets [read_footprints $::env(ECO_FOOTPRINTS)]
    }
    route {
        detailed_route -output_drc $::env(ECO_DRC) -verbose 1
    }
}
if {$kind in {setup hold}} {
    report_worst_slack -max
    report_worst_slack -min
}
puts [cell_mix]
write_db $::env(ECO_OUT)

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
# a leaf of the tree builder's that gathers registers far apart gets a copy of its buffer for each group of
# registers more than a cluster apart, on the same parent net, so that no register waits behind a long leaf wire
# (in run top-p4 one leaf of the output registers spanned 216 um with 24 loads, and its slew was 180 ps at SS)
proc split_wide_leaves {span gap} {
    set block [ord::get_db_block]
    set split 0
    foreach net [$block getNets] {
        if {![string match clknet_leaf* [$net getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set places {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend places [list $x $y $iterm]
            }
        }
        set xs [lmap place $places {lindex $place 0}]
        set ys [lmap place $places {lindex $place 1}]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$width < $span * 1000} continue
        set groups {}
        set group {}
        set last ""
        foreach place [lsort -integer -index 0 $places] {
            if {$last ne "" && [lindex $place 0] - $last > $gap * 1000} {
                lappend groups $group
                set group {}
            }
            lappend group $place
            set last [lindex $place 0]
        }
        lappend groups $group
        if {[llength $groups] < 2} continue
        set buffer [$driver getInst]
        lassign [$buffer getLocation] driver_x driver_y
        set input [[$buffer findITerm A] getNet]
        set master [$buffer getMaster]
        set nearest [lindex [lsort -integer -index 1 [lmap group $groups {
            list $group [expr {abs([lindex $group 0 0] - $driver_x)}]
        }]] 0 0]
        set index 0
        foreach group $groups {
            set x [expr {[tcl::mathop::+ {*}[lmap place $group {lindex $place 0}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap place $group {lindex $place 1}]] / [llength $group]}]
            if {$group eq $nearest} {
                $buffer setLocation $x $y
                continue
            }
            set name [$net getName]_part$index
            set copy [odb::dbInst_create $block $master ${name}_buffer]
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            [$copy findITerm A] connect $input
            set leaf [odb::dbNet_create $block $name]
            $leaf setSigType CLOCK
            [$copy findITerm Y] connect $leaf
            foreach place $group {
                set iterm [lindex $place 2]
                $iterm disconnect
                $iterm connect $leaf
            }
            incr index
        }
        puts [format "split %s (%d loads over %.0f um) into %d leaves" [$net getName] [llength $places] \
            [expr {$width / 1000.0}] [llength $groups]]
        incr split
    }
    global_connect
    puts "split $split wide leaves"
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
    clock {
        write_footprints $::env(ECO_FOOTPRINTS)
        split_wide_leaves 60.0 20.0
    }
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

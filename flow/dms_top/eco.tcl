source $::env(FLOW_LIB_DIR)/eco.tcl
source $::env(FLOW_LIB_DIR)/report.tcl
source $::env(FLOW_LIB_DIR)/floorplan.tcl
source [file join [file dirname [info script]] tree.tcl]

# a step is a mode and a kind of repair (high_setup, shift_hold) or a plain stage (legalize, route)
set step $::env(ECO_STEP)
lassign [split $step _] mode kind

# one corner a session: with both loaded, the divided and forwarded clocks took the slow corner's latency
# at the fast one too, and repair saw hold misses that no sign-off corner has
if {$kind in {ports design setup hold} || $step eq "guide"} {
    set corner [expr {$kind eq "hold" ? "fast" : "slow"}]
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
if {$kind in {ports design setup hold}} {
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
# an sram's clock pin takes 25 fF, as much as fifty registers, and on a shared leaf it read up to 149 ps of slew
# at SS (run top-p6), so each sram gets a copy of its leaf's buffer beside the pin, on the leaf's parent net
proc drive_sram_clocks {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
        set pin [$inst findITerm clk]
        set leaf [$pin getNet]
        set driver [[$leaf getFirstOutput] getInst]
        set parent [[$driver findITerm A] getNet]
        set name [$inst getName]_clk
        set buffer [odb::dbInst_create $block [$driver getMaster] ${name}_buffer]
        set box [$pin getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $parent
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        $pin disconnect
        $pin connect $net
        puts "[$inst getName]/clk now behind [$buffer getName], beside [$driver getName] on [$parent getName]"
    }
    global_connect
}

# the output registers' clock gate takes m_axis_tready, which may come 65% of a period after the clock, and the
# gate's own clock leads its registers by the subtree below it, so its enable missed setup by 67 ps (run top-p6
# at global routing); the gate becomes SLVT, whose enable setup is about 25 ps shorter, and a delay ahead of it
# moves it and its registers to 40 ps after the mean clk_core arrival, within the port registers' window
proc retime_port_gate {} {
    set gate [[ord::get_db_block] findInst u_out_packer.u_port_gate.u_icg]
    set clock_pin [$gate findITerm CLK]
    set registers [tree_sinks [[$gate findITerm GCLK] getNet]]
    set target [expr {[mean_clock_arrival clk_core] + 40.0}]
    set start [late_arrival $clock_pin clk_core]
    set shift [expr {$target - [mean [lmap pin $registers {late_arrival $pin clk_core}]]}]
    lassign [$gate getLocation] x y
    set count 0
    while {[late_arrival $clock_pin clk_core] - $start < $shift - 10.0 && $count < 8} {
        insert_buffer -buffer_cell $::clock_delay_cell -net [[$clock_pin getNet] getName] \
            -load_pins [get_pins u_out_packer.u_port_gate.u_icg/CLK] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name port_gate_clock_delay -net_name port_gate_clock_delay
        incr count
    }
    puts [format "port gate: %d registers, %.1f ps asked, %d delay buffers, %.1f ps later" [llength $registers] $shift \
        $count [expr {[late_arrival $clock_pin clk_core] - $start}]]
    $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
}

# sign-off wants every port register within 50 ps of the mean clock arrival over the port registers, and the stream
# registers on the nearest leaves of the output gate's subtree were 59 ps early (run top-p6), so each early group on
# a leaf gets a delay buffer of its own
proc align_port_registers {clock window} {
    set registers {}
    foreach port [get_ports m_axis_t*] {
        if {[get_property $port direction] eq "output"} {
            set cells [get_fanin -to $port -startpoints_only -only_cells]
        } else {
            set cells [get_fanout -from $port -endpoints_only -only_cells]
        }
        foreach cell $cells {
            set inst [sta::sta_to_db_inst $cell]
            if {[is_register $inst]} {
                lappend registers [$inst findITerm CLK]
            }
        }
    }
    set registers [lsort -unique $registers]
    set target [mean [lmap pin $registers {late_arrival $pin $clock}]]
    set leaves [dict create]
    foreach pin $registers {
        if {[late_arrival $pin $clock] < $target - $window} {
            dict lappend leaves [[$pin getNet] getName] $pin
        }
    }
    set moved 0
    dict for {leaf pins} $leaves {
        set xs [lmap pin $pins {lindex [[$pin getInst] getLocation] 0}]
        set ys [lmap pin $pins {lindex [[$pin getInst] getLocation] 1}]
        set location [list [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
            [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
        insert_buffer -buffer_cell $::clock_delay_cell -net $leaf -load_pins [get_pins [lmap pin $pins {pin_name $pin}]] \
            -location $location -buffer_name ${leaf}_port -net_name ${leaf}_port
        incr moved [llength $pins]
    }
    puts [format "port registers: %d, mean %.1f ps; %d more than %.0f ps early, on %d leaves, now behind a delay buffer" \
        [llength $registers] $target $moved $window [dict size $leaves]]
}

if {$step eq "high_setup"} {
    retime_port_gate
}
switch $kind {
    ports {
        align_port_registers clk_core 35.0
    }
    design {
        # nets that routing made longer than placement promised reach 560 ps of slew and 90 fF (run top-p6)
        repair_design -verbose
    }
    setup {
        repair_timing -setup -setup_margin 10 -verbose
    }
    hold {
        # the kit's delay cells hold several buffers' delay each: run top-p6 put 2,180 plain hold buffers into the
        # middle channel, whose global routing then overflowed
        unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
        repair_timing -hold -hold_margin 8 -verbose
    }
}
switch $step {
    clock {
        write_footprints $::env(ECO_FOOTPRINTS)
        drive_sram_clocks
    }
    legalize {
        detailed_placement -max_displacement {200 100}
        check_placement -verbose
        unroute_touched_nets [read_footprints $::env(ECO_FOOTPRINTS)]
    }
    guide {
        # every signal wire is removed and the design is routed again from a new global route. In run top-p6, guides
        # over each touched net's pins gave 61,000 violations, and the router stopped at DRT-1231 on a net that had kept
        # its wires. The wires go ahead of pin access, because pin access loads the router's own copy of the design.
        foreach net [[ord::get_db_block] getNets] {
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }

        # global routing knows the clock nets only from the constraints, and without them it kept none to M4 and above
        set ::clock_tree_built 1
        source $::env(ECO_SDC)

        # global route at the thread count of the flow's own stage
        set_thread_count 4
        set_global_routing_layer_adjustment M2-M7 0.25
        set_routing_layers -signal M2-M7 -clock M4-M7
        pin_access
        global_route -congestion_report_file [file dirname $::env(ECO_DRC)]/5_2_eco_congestion.rpt \
            -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
    }
    route {
        file delete $::env(ECO_DRC)
        detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1

        # violations or open nets fail the step
        set report [open $::env(ECO_DRC)]
        set violations [regexp -all -line {^violation type:} [read $report]]
        close $report
        set open 0
        foreach net [[ord::get_db_block] getNets] {
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
                incr open
            }
        }
        puts "route: $violations violations, $open nets without wires"
        if {$violations > 0 || $open > 0} {
            write_db [file rootname $::env(ECO_OUT)]_failed.odb
            error "route left $violations violations and $open nets without wires"
        }
    }
}
if {$kind in {design setup hold}} {
    report_worst_slack -max
    report_worst_slack -min
}
puts [cell_mix]
write_db $::env(ECO_OUT)

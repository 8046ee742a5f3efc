source $::env(FLOW_LIB_DIR)/eco.tcl
source $::env(FLOW_LIB_DIR)/report.tcl
source $::env(FLOW_LIB_DIR)/floorplan.tcl
source [file join [file dirname [info script]] tree.tcl]

# a step is a mode and a kind of edit (high_clock, high_setup, shift_hold, high_sshold) or a plain stage (legalize,
# guide, route, mend)
set step $::env(ECO_STEP)
lassign [split $step _] mode kind

# one corner a session: with both loaded, the divided and forwarded clocks took the slow corner's latency
# at the fast one too, and repair saw hold misses that no sign-off corner has. Hold is repaired at FF (hold) and
# then at SS (sshold): sign-off of run top-p7 before its ECO stage also missed hold at SS, on a clk_core to clk_cfg
# reset path (-124.1 ps in high and low mode) and on scan paths in shift mode (-298.8 ps)
if {$kind in {clock leafclock ports design setup hold sshold}} {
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
if {$kind in {clock leafclock ports design setup hold sshold}} {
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

# the stream port gate takes m_axis_tready, whose budget counts from the mean clock arrival at the port registers,
# and the gate sat above a subtree of three buffer levels along the north edge: its clock pin came 229 ps before its
# registers at SS, and its enable missed setup by 44.7 ps (run top-p7, before and after the ECO stage). The gate
# therefore moves to the leaves: the subtree runs ungated from the gate's own clock net, and each buffer that drives
# registers becomes a gate of the given master on the same enable and test enable. Sign-off proves clock gates as
# enables, so each register keeps its clock and enable.
proc gate_at_leaves {name master} {
    set block [ord::get_db_block]
    set gate [$block findInst $name]
    set clock_net [[$gate findITerm CLK] getNet]
    set enable [[$gate findITerm ENA] getNet]
    set test [[$gate findITerm SE] getNet]
    set gated [[$gate findITerm GCLK] getNet]
    # buffers of the subtree whose own output clocks registers, and not behind another such buffer
    set nets [list $gated]
    set leaves {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_tree_cell $inst]} continue
            set output [[$inst findITerm Y] getNet]
            set registers 0
            foreach load [$output getITerms] {
                if {[$load isInputSignal] && [is_register [$load getInst]]} {
                    incr registers
                }
            }
            if {$registers > 0} {
                if {![string match BUF* [[$inst getMaster] getName]]} {
                    utl::error FLW 917 "$name: [$inst getName] drives registers and is no buffer"
                }
                lappend leaves $inst
            } else {
                lappend nets $output
            }
        }
    }
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $clock_net
        }
    }
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $gated
    set cell [[ord::get_db] findMaster $master]
    set index 0
    foreach buffer $leaves {
        set input [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm Y] getNet]
        lassign [$buffer getLocation] x y
        odb::dbInst_destroy $buffer
        set leaf_gate [odb::dbInst_create $block $cell ${name}_leaf$index]
        $leaf_gate setLocation $x $y
        $leaf_gate setPlacementStatus PLACED
        [$leaf_gate findITerm CLK] connect $input
        [$leaf_gate findITerm ENA] connect $enable
        [$leaf_gate findITerm SE] connect $test
        [$leaf_gate findITerm GCLK] connect $output
        incr index
    }
    global_connect
    puts "$name: now $index gates of $master at the leaves of its subtree"
}

# a leaf gate takes the clock straight from the branch net that fed its leaf buffer, over up to 200 um, and read 158
# ps of slew at its clock pin at SS (run top-p7); each leaf gate gets a clock buffer of its own beside it
proc drive_leaf_gates {pattern} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set pin [$inst findITerm CLK]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $::clock_drive_cell -net [[$pin getNet] getName] -load_pins [get_pins [pin_name $pin]] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name [$inst getName]_clock
        incr count
    }
    puts "$count leaf gates now behind a clock buffer of their own"
}

# a leaf buffer that stands far from the registers it drives gives them a long leaf wire: the clk_cfg leaf of four
# AXI4-Lite read data registers ran 100 um from its buffer, and their clock pins read 108.7 ps of slew at TT against 60
# (sign-off of run top-p7 after its ECO stage); such a buffer moves to the centre of its registers
proc move_far_leaf_drivers {distance} {
    set moved 0
    foreach net [[ord::get_db_block] getNets] {
        if {![string match clknet*leaf* [$net getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] == 0} continue
        set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set buffer [$driver getInst]
        lassign [$buffer getLocation] x y
        if {abs($x - $cx) + abs($y - $cy) > $distance * 1000} {
            $buffer setLocation $cx $cy
            puts [format "%s: %s moved %.0f um to its %d registers" [$net getName] [$buffer getName] \
                [expr {(abs($x - $cx) + abs($y - $cy)) / 1000.0}] [llength $xs]]
            incr moved
        }
    }
    puts "moved $moved leaf buffers to their registers"
}

# the tree builder balances gated branches against the plain registers only coarsely: on the routed layout of run
# top-p7 the registers behind the clk_core gates arrived from 540 ps at SS, against a median of 646 ps over the plain
# registers, and high mode's hold repair at FF then put 1,795 cells into the channels, most of them between a seam
# store's gated and plain registers. Each gate whose registers come more than window before the median of the plain
# registers of its own module (of the whole clock where the module has fewer than eight) gets delay buffers ahead of
# its clock pin, beside it; the stream port's leaf gates are left as they are.
proc balance_gated_branches {clock root window} {
    set block [ord::get_db_block]
    set root [[[$block findInst $root] findITerm Y] getNet]
    set plain {}
    set modules [dict create]
    foreach pin [tree_sinks $root 0] {
        if {[is_register [$pin getInst]] && ![catch {late_arrival $pin $clock} arrival]} {
            lappend plain $arrival
            dict lappend modules [lindex [split [[$pin getInst] getName] .] 0] $arrival
        }
    }
    set plain [lsort -real $plain]
    set median [lindex $plain [expr {[llength $plain] / 2}]]
    puts [format "%s: %d plain registers, median %.1f ps" $clock [llength $plain] $median]
    set targets [dict create]
    dict for {module arrivals} $modules {
        if {[llength $arrivals] >= 8} {
            set arrivals [lsort -real $arrivals]
            dict set targets $module [lindex $arrivals [expr {[llength $arrivals] / 2}]]
            puts [format "  %s: %d plain registers, median %.1f ps" $module [llength $arrivals] [dict get $targets $module]]
        }
    }
    set gates 0
    set buffers 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]] || [string match u_out_packer.u_port_gate.* [$inst getName]]} continue
        set clock_pin [$inst findITerm CLK]
        if {[catch {late_arrival $clock_pin $clock} start]} continue
        set arrivals {}
        foreach pin [tree_sinks [[$inst findITerm GCLK] getNet]] {
            if {![catch {late_arrival $pin $clock} arrival]} {
                lappend arrivals $arrival
            }
        }
        if {[llength $arrivals] == 0} continue
        set module [lindex [split [$inst getName] .] 0]
        set target [expr {[dict exists $targets $module] ? [dict get $targets $module] : $median}]
        set shift [expr {$target - [mean $arrivals]}]
        if {$shift < $window} continue
        lassign [$inst getLocation] x y
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        set name [string map {. _ [ _ ] _ \\ {}} [$inst getName]]_balance
        # a buffer adds about 33 ps: one more is added while that comes nearer the shift asked
        set count 0
        set later 0.0
        set step 0.0
        while {$later < $shift - $step / 2 && $count < 12} {
            insert_buffer -buffer_cell $::clock_delay_cell -net [[$clock_pin getNet] getName] \
                -load_pins [get_pins [pin_name $clock_pin]] -location $location -buffer_name $name
            incr count
            set now [expr {[late_arrival $clock_pin $clock] - $start}]
            set step [expr {$now - $later}]
            set later $now
        }
        puts [format "%s: %d registers at %.1f ps, %.1f ps asked, %d delay buffers, %.1f ps later" [$inst getName] \
            [llength $arrivals] [mean $arrivals] $shift $count $later]
        incr gates
        incr buffers $count
    }
    puts "$clock: $gates gates later by $buffers delay buffers"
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

# a net whose guides are the box over its pins that unroute_touched_nets gives
proc box_guided {net} {
    set guides [$net getGuides]
    if {[llength $guides] != [llength $::eco_guide_layers]} {
        return 0
    }
    set boxes [lsort -unique [lmap guide $guides {
        set box [$guide getBox]
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]]
    return [expr {[llength $boxes] == 1}]
}

# a net whose pins' bounding box reaches more than margin (dbu) into one of the boxes in both directions
proc reaches_into {net boxes margin} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    if {[llength $xs] < 4} {
        return 0
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    foreach box $boxes {
        if {min($x1, [$box xMax]) - max($x0, [$box xMin]) > $margin && min($y1, [$box yMax]) - max($y0, [$box yMin]) > $margin} {
            return 1
        }
    }
    return 0
}

# global routes for the nets given to grt::add_net_to_route, at the flow's layer adjustment
proc route_added_nets {count} {
    set_global_routing_layer_adjustment M2-M7 0.25
    set_routing_layers -signal M2-M7 -clock M4-M7
    if {$count > 0} {
        global_route -verbose
    }
}

# detailed routing of the design on its guides, with the router's report in ECO_DRC
proc route_signal_nets {label} {
    if {[info exists ::env(ECO_ROUTE_THREADS)]} {
        set_thread_count $::env(ECO_ROUTE_THREADS)
    }
    file delete $::env(ECO_DRC)
    detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1
    lassign [route_report $::env(ECO_DRC)] nets violations open
    puts "$label: $violations violations on [llength $nets] signal nets, $open nets without wires"
}

# signal nets that the router's report names, its number of violations, and the signal nets with pins but no wires
proc route_report {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    set nets {}
    foreach {match name} [regexp -all -inline -line {net:(\S+)} $text] {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 918 "the router's report names net $name, which the design lacks"
        }
        if {[$net getSigType] ni {POWER GROUND}} {
            lappend nets [$net getName]
        }
    }
    set open 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            incr open
        }
    }
    return [list [lsort -unique $nets] [regexp -all -line {^violation type:} $text] $open]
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
    hold - sshold {
        # the kit's delay cells hold several buffers' delay each: run top-p6 put 2,180 plain hold buffers into the
        # middle channel, whose global routing then overflowed
        unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
        repair_timing -hold -hold_margin 8 -verbose
    }
}
switch $step {
    high_leafclock {
        drive_leaf_gates u_out_packer.u_port_gate.u_icg_leaf*
        move_far_leaf_drivers 40.0
    }
    high_clock {
        # the tree's own clean-up of clocked.tcl, with leaves below a root of their own now counted as leaves
        move_branch_sinks
        split_wide_leaves 60.0 20.0
        drive_sram_clocks
        gate_at_leaves u_out_packer.u_port_gate.u_icg ICGx5_ASAP7_75t_SL
        balance_gated_branches clk_core u_clock_root.u_mux_core.u_ao22 25.0
        balance_gated_branches clk_cfg u_clock_root.u_mux_cfg.u_ao22 25.0
    }
    legalize {
        detailed_placement -max_displacement {200 100}
        check_placement -verbose
        unroute_touched_nets [read_footprints $::env(ECO_FOOTPRINTS)]
    }
    guide {
        # every signal wire is removed, since in run top-p6 the router stopped at DRT-1231 on a net that had kept its
        # wires; each net keeps its guides: an untouched net those of the flow's own global route, a touched net one box
        # over its pins (unroute_touched_nets). In run top-p7 a new global route of the whole design instead took 43 passes
        # to clear overflow in the channels, where the hold buffers sit, and detoured nets there: a 15 um hold buffer net
        # read 79.8 fF, and setup -2,169.6 ps once routed. A touched net whose pins reach into a partition or an SRAM has
        # no path inside such a box, since the partitions block M1 to M6: the router left shorts with their blockage on
        # such nets after 23 passes (run top-p7). Those nets get a global route of their own, which leaves the other
        # nets' guides as they are. The wires go ahead of pin access, because pin access loads the router's own copy of
        # the design.
        set block [ord::get_db_block]
        set blocks {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                lappend blocks [$inst getBBox]
            }
        }
        set crossing 0
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            if {[box_guided $net] && [reaches_into $net $blocks 2000]} {
                foreach guide [$net getGuides] {
                    odb::dbGuide_destroy $guide
                }
                grt::add_net_to_route $net
                incr crossing
            }
        }
        puts "guide: $crossing touched nets reach into a partition or an SRAM and get a global route of their own"
        set_thread_count 4
        route_added_nets $crossing
        pin_access
    }
    route {
        route_signal_nets route
    }
    patch {
        # a second pass of rounds on a routed ECO result touches few nets: the nets that legalization left without
        # wires get a global route of their own and the router routes them, while every other net keeps its wires
        set block [ord::get_db_block]
        set touched 0
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
            foreach guide [$net getGuides] {
                odb::dbGuide_destroy $guide
            }
            grt::add_net_to_route $net
            incr touched
        }
        puts "patch: $touched touched nets get a global route of their own"
        route_added_nets $touched
        route_signal_nets patch
    }
    mend {
        # a touched net whose pins lie on both sides of a partition has no path inside the box over its pins, since
        # the partition blocks M1 to M6, and the router left shorts with the partition's blockage on such nets (run
        # top-p7). Each net that a violation names gets its own global route, which leaves the other nets' guides
        # as they are, and the router routes those nets again; violations or open nets then fail the step.
        if {[info exists ::env(ECO_ROUTE_THREADS)]} {
            set_thread_count $::env(ECO_ROUTE_THREADS)
        }
        lassign [route_report $::env(ECO_DRC)] nets violations open
        puts "mend: $violations violations on [llength $nets] signal nets, $open nets without wires"
        if {$violations > 0 || $open > 0} {
            set block [ord::get_db_block]
            foreach name $nets {
                set net [$block findNet $name]
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                }
                foreach guide [$net getGuides] {
                    odb::dbGuide_destroy $guide
                }
                grt::add_net_to_route $net
                puts "mend: $name routed again"
            }
            route_added_nets [llength $nets]
            set report [file rootname $::env(ECO_DRC)]_mend.rpt
            file delete $report
            detailed_route -output_drc $report -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1
            lassign [route_report $report] nets violations open
        }
        puts "mend: $violations violations on [llength $nets] signal nets, $open nets without wires"
        if {$violations > 0 || $open > 0} {
            write_db [file rootname $::env(ECO_OUT)]_failed.odb
            error "routing left $violations violations and $open nets without wires"
        }
    }
}
if {$kind in {design setup hold sshold}} {
    report_worst_slack -max
    report_worst_slack -min
}
puts [cell_mix]
write_db $::env(ECO_OUT)

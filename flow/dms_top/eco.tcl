source $::env(FLOW_LIB_DIR)/eco.tcl
source $::env(FLOW_LIB_DIR)/report.tcl
source $::env(FLOW_LIB_DIR)/floorplan.tcl
source [file join [file dirname [info script]] tree.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
set ::eco_dir [file dirname [file normalize [info script]]]

# a step is a mode and a kind of edit (high_setup, shift_hold, high_sshold) or a plain stage (legalize, guide or keep,
# route, mend)
set step $::env(ECO_STEP)
lassign [split $step _] mode kind

# one corner a session: with both loaded, the divided and forwarded clocks took the slow corner's latency
# at the fast one too, and repair saw hold misses that no sign-off corner has. Hold is repaired at FF (hold) and
# then at SS (sshold): sign-off of run top-p7 before its ECO stage also missed hold at SS, on a clk_core to clk_cfg
# reset path (-124.1 ps in high and low mode) and on scan paths in shift mode (-298.8 ps)
if {$kind in {ports design setup hold sshold slew leaves}} {
    set corner [expr {$kind eq "hold" ? "fast" : "slow"}]
    read_corner_libraries $corner [file join [file dirname $::env(ECO_OUT)] liberty]
}
read_db $::env(ECO_IN)
set_thread_count $::env(NUM_CORES)

# repairs of one mode on the extracted parasitics of the routed database; nets that a round adds or splits
# are short and are timed on their pins alone until the next extraction
if {$kind in {ports design setup hold sshold slew leaves}} {
    set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}]
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    source $::env(ECO_SDC)
    if {$mode in {high low}} {
        source [file join [file dirname $::env(ECO_SDC)] dms_top_functional.sdc]
    }
    read_spef -corner $corner $::env(ECO_SPEF)
    if {$kind in {hold sshold}} {
        assign_partition_early_arcs $corner
    }
    report_worst_slack -max
    report_worst_slack -min
    write_footprints $::env(ECO_FOOTPRINTS)
    set stream [open $::env(ECO_FOOTPRINTS).masters w]
    foreach inst [[ord::get_db_block] getInsts] {
        puts $stream [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    close $stream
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
proc route_added_nets {count {congestion ""}} {
    set_global_routing_layer_adjustment M2-M7 0.25
    set_routing_layers -signal M2-M7 -clock M4-M7
    source [file join $::eco_dir edges.tcl]
    if {$count > 0} {
        global_route -verbose {*}$congestion
    }
}

# a net without wires or guides, queued for a global route of its own
proc release_net {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    grt::add_net_to_route $net
}

# nets named in a list from source lose their wires and guides and get a global route of their own, ahead of the router
proc release_named_nets {names source} {
    set block [ord::get_db_block]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 923 "$source names net $name, which the design lacks"
        }
        release_net $net
    }
    route_added_nets [llength $names]
    pin_access
}

# detailed routing of the design on its guides, with the router's report in ECO_DRC
proc route_signal_nets {label} {
    if {[info exists ::env(ECO_ROUTE_THREADS)]} {
        set_thread_count $::env(ECO_ROUTE_THREADS)
    }
    file delete $::env(ECO_DRC)

    # a kept wire can leave an untouched net's pin without an access point (DRT-1231, seen in the top's ECO rounds
    # of runs top-p6 and top-p7), and the router's closing connectivity check can find a net whose pin its wires do not
    # reach (DRT-0206, run top-p11, on a setup buffer's output net in the north band after the last pass had cleared
    # every violation): that net loses its wires and guides, gets a global route of its own, and the router starts
    # again, up to five times. The router writes its wires back only when it succeeds, so each attempt starts from the
    # database as the step read it, with the nets named so far released. The connectivity check prints the net outside
    # the logger, so it is read from the step's own log (ECO_LOG). The nets go to a file beside the step's result, and
    # a later run of the step on the same database releases them before its first attempt, which then starts where
    # the last attempt of the earlier run started
    # the route step stops after ECO_ROUTE_PASSES passes (64 where unset): violations that it leaves are routed again
    # by step mend, on a global route of their own, where stubborn passes at the partitions' edges took up to 36
    # minutes each in the flow's detailed route of run top-p20
    set passes 64
    if {[info exists ::env(ECO_ROUTE_PASSES)]} {
        set passes $::env(ECO_ROUTE_PASSES)
    }
    set block [ord::get_db_block]
    set released_file [file rootname $::env(ECO_OUT)]_released.txt
    set released {}
    if {[file exists $released_file]} {
        set stream [open $released_file]
        set released [split [string trim [read $stream]] \n]
        close $stream
        puts "$label: [llength $released] nets released as an earlier run of this step named them: $released"
        release_named_nets $released $released_file
    }
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter $passes -drc_report_iter_step 5 -verbose 1} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        set nets {}
        foreach {match instance pin} [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $log] {
            # the router prints the database's own name, brackets escaped
            set net [[[$block findInst $instance] findITerm $pin] getNet]
            puts "$label: DRT-1231 on $instance/$pin, net [$net getName] routed again"
            lappend nets $net
        }
        if {[string match *DRT-0206* $message] || [string match *DRT-0206* $log]} {
            if {![info exists ::env(ECO_LOG)]} {
                utl::error FLW 924 "DRT-0206 names its net only in the step's log, and ECO_LOG is not set"
            }
            set stream [open $::env(ECO_LOG)]
            set text [read $stream]
            close $stream
            foreach {match name} [regexp -all -inline -line {^Error: checkConnectivity break, net (\S+)$} $text] {
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    set net [$block findNet [string map {\\ {}} $name]]
                }
                if {$net eq "NULL"} {
                    utl::error FLW 919 "the router's connectivity check names net $name, which the design lacks"
                }
                if {[$net getName] in $released} continue
                puts "$label: DRT-0206 on net [$net getName], routed again"
                lappend nets $net
            }
        }
        if {$attempt == 5 || [llength $nets] == 0} {
            error $message
        }
        foreach net [lsort -unique $nets] {
            release_net $net
            lappend released [$net getName]
        }
        set stream [open $released_file w]
        puts $stream [join $released \n]
        close $stream
        route_added_nets [llength $nets]
        pin_access
    }
    lassign [route_report $::env(ECO_DRC)] nets violations open
    puts "$label: $violations violations on [llength $nets] signal nets, $open nets without wires"
}

# signal nets that the router's report names, its number of violations, the number of signal nets with pins but no
# wires, and those nets' names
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
    set open {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            lappend open [$net getName]
        }
    }
    return [list [lsort -unique $nets] [regexp -all -line {^violation type:} $text] [llength $open] $open]
}

# the boxes (dbu) of the violations in a report of the router
proc violation_boxes {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set boxes {}
    foreach {match x0 y0 x1 y1} [regexp -all -inline -line {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]
    }
    if {[llength $boxes] != [regexp -all -line {^violation type:} $text]} {
        utl::error FLW 925 "$file: [regexp -all -line {^violation type:} $text] violations but [llength $boxes] boxes read"
    }
    return $boxes
}

# signal nets with a wire shape within margin (dbu) of one of the boxes
proc nets_near_boxes {boxes margin} {
    set found {}
    if {[llength $boxes] == 0} {
        return $found
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set span [$net getTermBBox]
        set near 0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            # the router keeps a wire within four margins of the box over its pins, which screens the nets
            if {[$span xMin] - 4 * $margin <= $x1 + $margin && [$span xMax] + 4 * $margin >= $x0 - $margin
                && [$span yMin] - 4 * $margin <= $y1 + $margin && [$span yMax] + 4 * $margin >= $y0 - $margin} {
                set near 1
            }
        }
        if {!$near} continue
        # the wire's segments run between consecutive points of a path; a via sits on a point
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set hit 0
        set last {}
        while {!$hit} {
            set op [$decoder next]
            if {$op == $odb::dbWireDecoder_END_DECODE} break
            if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
                set last {}
            } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
                lassign [$decoder getPoint] x y
                if {$last eq ""} {
                    set last [list $x $y]
                }
                lassign $last px py
                foreach box $boxes {
                    lassign $box x0 y0 x1 y1
                    if {min($x, $px) <= $x1 + $margin && max($x, $px) >= $x0 - $margin
                        && min($y, $py) <= $y1 + $margin && max($y, $py) >= $y0 - $margin} {
                        set hit 1
                        break
                    }
                }
                set last [list $x $y]
            }
        }
        if {$hit} {
            lappend found [$net getName]
        }
    }
    return $found
}

# mend's rounds: the margins (um) of the nets released around each violation, and the router's passes in a round
set ::mend_margins {1.0 3.0 6.0}
if {[info exists ::env(ECO_MEND_MARGINS)]} {
    set ::mend_margins $::env(ECO_MEND_MARGINS)
}
set ::mend_passes 24
if {[info exists ::env(ECO_MEND_PASSES)]} {
    set ::mend_passes $::env(ECO_MEND_PASSES)
}

switch $kind {
    ports {
        align_port_registers clk_core 35.0
    }
    design {
        # nets that routing made longer than placement promised reach 560 ps of slew and 90 fF (run top-p6)
        repair_design -verbose
    }
    slew {
        # on the routed layout of run top-p11, repair_design found 24 slew violations where its sign-off counted 191
        # pins over 320 ps at SS (up to 424.3 ps), most at the end of a 60 to 160 um wire from a single-strength
        # register or buffer in the north band
        repeat_slow_nets 280 16 BUFx4_ASAP7_75t_R
    }
    leaves {
        move_far_register_drivers 40.0
    }
    setup {
        repair_timing -setup -setup_margin 10 -verbose
    }
    hold - sshold {
        # the kit's delay cells hold several buffers' delay each: run top-p6 put 2,180 plain hold buffers into the
        # middle channel, whose global routing then overflowed. On trial top-p9c's routed layout a margin of 8 ps
        # found 637 and 1,561 endpoints at FF in high and shift mode against 239 and 465 that missed, and the global
        # route of the nets that its 2,100 cells touched ended with 1,664 overflowed gcells, so the margin is 2 ps
        unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
        repair_timing -hold -hold_margin 2 -verbose
    }
}
switch $step {
    legalize {
        # cells that the round left where they were stay there, so that only new and resized cells move and few nets
        # lose their wires: with every cell free to move, the dry run of these rounds on trial top-p9c's routed
        # layout touched 11,904 nets, whose own global route then ended congested
        set footprints [read_footprints $::env(ECO_FOOTPRINTS)]
        set places [dict create]
        set stream [open $::env(ECO_FOOTPRINTS).masters]
        while {[gets $stream line] >= 0} {
            dict set places [lindex $line 0] [lrange $line 1 end]
        }
        close $stream
        set locked {}
        foreach inst [[ord::get_db_block] getInsts] {
            set name [$inst getName]
            if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name]
                    && [dict get $places $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement -max_displacement {200 100}
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        check_placement -verbose
        unroute_touched_nets $footprints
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
    keep {
        # for a small repair on a routed layout: the untouched nets keep their wires, and each touched net (the box
        # over its pins that unroute_touched_nets gives) gets a global route of its own. On the 22,727 touched nets of
        # the ECO stage of run top-p8 that global route did not clear its overflow, which is why guide removes every
        # wire; after the global-route stage's hold repair, the rounds on the routed layout touch far fewer nets
        set touched 0
        foreach net [[ord::get_db_block] getNets] {
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            if {[box_guided $net]} {
                foreach guide [$net getGuides] {
                    odb::dbGuide_destroy $guide
                }
                grt::add_net_to_route $net
                incr touched
            }
        }
        puts "keep: $touched touched nets get a global route of their own, the others keep their wires"
        set_thread_count 4

        # a few overflowed gcells among the kept wires are left to the detailed router
        route_added_nets $touched -allow_congestion
        pin_access
    }
    release {
        # nets that sign-off's routing and LVS checks found open on a finished ECO layout, where the router had
        # reported no violation (net7815 and _00297_ in the north band after the ECO stage of run top-p11f), lose their
        # wires and guides and get a global route of their own; the route step then routes them again
        puts "release: $::env(ECO_RELEASE_NETS) routed again"
        set_thread_count 4
        release_named_nets $::env(ECO_RELEASE_NETS) ECO_RELEASE_NETS
    }
    route {
        route_signal_nets route
    }
    mend {
        # a touched net whose pins lie on both sides of a partition has no path inside the box over its pins, since
        # the partition blocks M1 to M6, and the router left shorts with the partition's blockage on such nets (run
        # top-p7). Each net that a violation names gets its own global route, which leaves the other nets' guides
        # as they are, and the router routes those nets again. A signal net that the router left without wires and
        # that no violation names (one after step route of run top-p21) is released in the same way. With the
        # named nets alone released, the router of run top-p24 left one M3 spacing violation of
        # u_seam_match_0.left_line[7] to u_tap0's blockage at its north edge from pass 5 to its last, pass 60, so
        # each round also releases every signal net whose wires come within ECO_MEND_MARGINS of a violation, wider
        # each round, and a round stops after ECO_MEND_PASSES passes. Violations or open nets after the last round
        # fail the step.
        if {[info exists ::env(ECO_ROUTE_THREADS)]} {
            set_thread_count $::env(ECO_ROUTE_THREADS)
        }
        set report $::env(ECO_DRC)
        lassign [route_report $report] nets violations open open_nets
        puts "mend: $violations violations on [llength $nets] signal nets, $open nets without wires: $open_nets"
        set round 0
        foreach margin $::mend_margins {
            if {$violations == 0 && $open == 0} break
            incr round
            set block [ord::get_db_block]
            set near [nets_near_boxes [violation_boxes $report] [expr {round($margin * [$block getDbUnitsPerMicron])}]]
            set names [lsort -unique [concat $nets $open_nets $near]]
            foreach name $names {
                release_net [$block findNet $name]
            }
            puts "mend: round $round, margin $margin um: [llength $names] nets routed again: $names"
            route_added_nets [llength $names]
            set report [file rootname $::env(ECO_DRC)]_mend_$round.rpt
            file delete $report
            detailed_route -output_drc $report -droute_end_iter $::mend_passes -drc_report_iter_step 5 -verbose 1
            lassign [route_report $report] nets violations open open_nets
            puts "mend: round $round: $violations violations on [llength $nets] signal nets, $open nets without wires: $open_nets"
        }
        if {$violations > 0 || $open > 0} {
            write_db [file rootname $::env(ECO_OUT)]_failed.odb
            error "routing left $violations violations and $open nets without wires"
        }
    }
}
if {$kind in {design setup hold sshold slew}} {
    report_worst_slack -max
    report_worst_slack -min
}
puts [cell_mix]
write_db $::env(ECO_OUT)

# repairs of the top's ECO stage on a routed layout (flow/dms_top/eco.tcl)

# on a routed layout, any cell of the tree that clocks registers directly (a leaf buffer or a leaf gate of the stream
# port) and stands more than distance um from their centre moves there: after the hold steps' legalization, leaf gate
# u_icg_leaf25 of the stream port stood 75 to 103 um east of its five m_axis_tdata registers, and their clock pins
# read 89.5 ps of slew at TT against 60 (sign-off of run top-p11); move_far_leaf_drivers finds leaves by the tree
# builder's net names only, which the leaf gates' nets lack
proc move_far_register_drivers {distance} {
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_tree_cell $inst]} continue
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            # only a net that clocks registers alone, since a branch net also reaches further tree cells
            set xs {}
            set ys {}
            set others 0
            foreach iterm [[$output getNet] getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[is_register [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"} {
                    lassign [[$iterm getInst] getLocation] x y
                    lappend xs $x
                    lappend ys $y
                } else {
                    incr others
                }
            }
            if {[llength $xs] == 0 || $others > 0} continue
            set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            lassign [$inst getLocation] x y
            if {abs($x - $cx) + abs($y - $cy) > $distance * 1000} {
                $inst setLocation $cx $cy
                puts [format "%s moved %.0f um to its %d registers" [$inst getName] \
                    [expr {(abs($x - $cx) + abs($y - $cy)) / 1000.0}] [llength $xs]]
                incr moved
            }
        }
    }
    puts "moved $moved tree cells to their registers"
}

# places {x y ...} in groups of up to size, by row band and then along the row
proc group_places {places size} {
    set groups [expr {([llength $places] + $size - 1) / $size}]
    set bands [expr {max(1, int(sqrt($groups)))}]
    set per_band [expr {([llength $places] + $bands - 1) / $bands}]
    set places [lsort -real -index 1 $places]
    set result {}
    for {set band 0} {$band < $bands} {incr band} {
        set row [lsort -real -index 0 [lrange $places [expr {$band * $per_band}] [expr {($band + 1) * $per_band - 1}]]]
        for {set first 0} {$first < [llength $row]} {incr first $size} {
            lappend result [lrange $row $first [expr {$first + $size - 1}]]
        }
    }
    return $result
}

# nets whose extracted slew at a load passes the limit (in the library's time unit) get buffers for their far loads,
# those at least half the farthest load's distance from the driver, the nearer loads staying on the driver. The far
# loads go in groups of up to size; a group at least 60 um from the driver gets repeaters on the straight line to its
# centre, one for each 100 um less one, so that no long wire stays in front of a buffer, and a nearer group one buffer
# at its centre. split_slow_nets instead puts one buffer beside each group of loads. Clock nets are left to the tree.
proc repeat_slow_nets {limit size buffer_cell} {
    set slow {}
    foreach net [get_nets *] {
        set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
        if {![llength $loads]} continue
        set worst 0.0
        foreach pin $loads {
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
        if {$worst <= $limit} continue
        set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $drivers] != 1} {
            puts "repeat_slow_nets: [get_full_name $net] ([format %.0f $worst]) has no single cell driver, left as it is"
            continue
        }
        if {[llength [get_property $drivers clocks]] > 0} continue
        lappend slow [get_full_name $net] $worst [get_full_name $drivers]
    }

    set repeated 0
    set buffers 0
    foreach {name worst driver} $slow {
        set driver_box [[sta::sta_to_db_pin [get_pins $driver]] getBBox]
        set dx [$driver_box xCenter]
        set dy [$driver_box yCenter]
        set places {}
        set farthest 0
        foreach pin [get_pins -of_objects [get_nets $name] -filter "direction==input"] {
            set box [[sta::sta_to_db_pin $pin] getBBox]
            set distance [expr {abs([$box xCenter] - $dx) + abs([$box yCenter] - $dy)}]
            set farthest [expr {max($farthest, $distance)}]
            lappend places [list [$box xCenter] [$box yCenter] [get_full_name $pin] $distance]
        }
        set far {}
        foreach place $places {
            if {[lindex $place 3] >= $farthest / 2.0} {
                lappend far $place
            }
        }
        set base [string map {/ _ \[ _ \] _ \$ _ . _ \\ {}} $name]_repeat
        set group 0
        set lengths {}
        foreach members [group_places $far $size] {
            set cx [expr {[tcl::mathop::+ {*}[lmap place $members {lindex $place 0}]] / double([llength $members])}]
            set cy [expr {[tcl::mathop::+ {*}[lmap place $members {lindex $place 1}]] / double([llength $members])}]
            set length [expr {(abs($cx - $dx) + abs($cy - $dy)) / 1000.0}]
            lappend lengths [format %.0f $length]
            set loads [lmap place $members {lindex $place 2}]
            if {$length < 60.0} {
                insert_buffer -buffer_cell $buffer_cell -load_pins $loads -buffer_name ${base}${group}_0 \
                    -net_name ${base}${group}_0_net -location [list [expr {$cx / 1000.0}] [expr {$cy / 1000.0}]]
                incr buffers
            } else {
                # the repeater nearest the loads goes in first, and each next one drives the one before it
                set count [expr {max(1, int(ceil($length / 100.0)) - 1)}]
                for {set k $count} {$k >= 1} {incr k -1} {
                    set fraction [expr {double($k) / ($count + 1)}]
                    set x [expr {($dx + ($cx - $dx) * $fraction) / 1000.0}]
                    set y [expr {($dy + ($cy - $dy) * $fraction) / 1000.0}]
                    insert_buffer -buffer_cell $buffer_cell -load_pins $loads -buffer_name ${base}${group}_$k \
                        -net_name ${base}${group}_${k}_net -location [list $x $y]
                    # the buffer's name is a base that the resizer makes unique, so the next repeater's load is found
                    # as the driver of the net that the loads now hang on (run top-p21 stopped at STA-0132 on
                    # net6723_repeat0_2/A, the first net long enough for two repeaters)
                    set repeater [get_cells -of_objects [get_pins -of_objects \
                        [get_nets -of_objects [get_pins [lindex $loads 0]]] -filter "direction==output"]]
                    set loads [list [get_full_name [get_pins -of_objects $repeater -filter "direction==input"]]]
                    incr buffers
                }
            }
            incr group
        }
        puts [format "repeat_slow_nets: %s (%.0f at a load) %d of %d loads in %d groups, %s um from the driver" \
            $name $worst [llength $far] [llength $places] $group [join $lengths ", "]]
        incr repeated
    }
    puts "repeat_slow_nets: $repeated nets, $buffers buffers"
}

# one corner's libraries: the kit's three flavors, the clock gates' arcs as sign-off reads them (scripts/timing_setup.tcl;
# the copies go to folder), the SRAM and the partition's view from TAP_VIEWS
proc read_corner_libraries {corner folder} {
    set tag [dict get {slow SS fast FF} $corner]
    set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    define_corners $corner
    foreach vt {LVT RVT SLVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner $library_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
        }
        read_liberty -corner $corner [unconditional_gate_library $library_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
            $folder]
    }
    read_liberty -corner $corner $library_dir/fakeram_256x64.lib
    read_liberty -corner $corner $::env(TAP_VIEWS)/dms_tap_$corner.lib
}

# a partition view has one arc for each output, taken from the latest register behind it, and the top's hold was 58.8
# ps better through the views than in flat timing at px_sof (run top-p11); the hold rounds assign each copy's output
# arcs the earliest arrivals that flow/dms_tap/views.tcl found in the partition's own timing at the same corner.
# Sign-off reads the views as they are
proc assign_partition_early_arcs {corner} {
    set file [file join $::env(TAP_VIEWS) dms_tap_${corner}_early.txt]
    set stream [open $file]
    set count 0
    while {[gets $stream line] >= 0} {
        if {[string match #* $line]} continue
        if {[llength $line] != 4} {
            utl::error FLW 920 "$file: unparsed line: $line"
        }
        lassign $line pin clock rise fall
        foreach inst [get_cells -filter "ref_name == dms_tap" *] {
            set name [get_full_name $inst]
            set from [sta::find_pin $name/$clock]
            set to [sta::find_pin $name/$pin]
            if {$from eq "NULL" || $to eq "NULL" || $from eq "" || $to eq ""} {
                utl::error FLW 921 "no pin $name/$pin or $name/$clock"
            }
            set_assigned_delay -cell -min -rise -from $from -to $to $rise
            set_assigned_delay -cell -min -fall -from $from -to $to $fall
            incr count
        }
    }
    close $stream
    if {$count == 0} {
        utl::error FLW 922 "$file assigns no arc"
    }
    puts "earliest arrivals assigned to $count partition output arcs from $file"
}


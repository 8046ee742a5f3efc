# a query with several patterns warns about one that matches nothing but still returns the rest, so each pattern is tried alone
proc checked_query {query args} {
    set options {}
    set patterns {}
    set quiet 0
    for {set index 0} {$index < [llength $args]} {incr index} {
        set arg [lindex $args $index]
        switch -glob -- $arg {
            -quiet { set quiet 1 }
            -filter - -of_objects - -hsc { lappend options $arg [lindex $args [incr index]] }
            -* { lappend options $arg }
            default { lappend patterns {*}$arg }
        }
    }
    set found [::unchecked_$query {*}$args]
    if {$quiet} {
        return $found
    }
    if {![llength $patterns] && ![llength $found]} {
        lappend ::constraint_misses "$query $args"
    }
    foreach pattern $patterns {
        if {![llength [::unchecked_$query -quiet {*}$options $pattern]]} {
            lappend ::constraint_misses "$query $pattern"
        }
    }
    return $found
}

# every object query in the SDC finds something in each mode; run it last, as it leaves the last mode constrained
proc check_constraint_names {sdc_files modes} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    set ::constraint_misses {}
    foreach query $queries {
        rename ::$query ::unchecked_$query
        proc ::$query {args} "checked_query $query {*}\$args"
    }

    set saved_mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : ""}]
    foreach mode $modes {
        if {$mode eq "flow"} {
            unset -nocomplain ::env(SIGNOFF_MODE)
        } else {
            set ::env(SIGNOFF_MODE) $mode
        }
        foreach file $sdc_files {
            if {[catch {uplevel #0 [list source $file]} message]} {
                lappend ::constraint_misses "$mode: $message"
            }
        }
    }
    if {$saved_mode eq ""} {
        unset -nocomplain ::env(SIGNOFF_MODE)
    } else {
        set ::env(SIGNOFF_MODE) $saved_mode
    }

    foreach query $queries {
        rename ::$query {}
        rename ::unchecked_$query ::$query
    }
    foreach miss [lsort -unique $::constraint_misses] {
        puts "constraint matches nothing: $miss"
    }
    return [llength [lsort -unique $::constraint_misses]]
}

# OpenSTA lists endpoints and ports that only a set_max_delay bounds as unconstrained, so each one listed is traced
proc check_unconstrained_endpoints {} {
    set report [file join $::env(REPORTS_DIR) check_setup.rpt]
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops > $report
    set stream [open $report]
    set lines [split [read $stream] \n]
    close $stream

    set faults 0
    set kind ""
    foreach line $lines {
        if {[regexp {^Warning: (.*)$} $line -> message]} {
            if {[string match "*unconstrained endpoint*" $message]} {
                set kind endpoint
            } elseif {[string match "*missing set_input_delay*" $message]} {
                set kind input
            } elseif {[string match "*missing set_output_delay*" $message]} {
                set kind output
            } else {
                set kind other
                puts $line
                incr faults
            }
            continue
        }
        set name [string trim $line]
        if {$name eq "" || $faults >= 20} {
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            puts "unconstrained $kind: $name"
            incr faults
            continue
        }
        switch $kind {
            input { set paths [find_timing_paths -from $pin] }
            endpoint - output { set paths [find_timing_paths -to $pin] }
            default { set paths {} }
        }
        if {![llength $paths]} {
            puts "unconstrained $kind: $name"
            incr faults
        }
    }
    return $faults
}

# macros lie inside the core on the manufacturing grid, upright or mirrored, and apart
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    set faults 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isPlaced]} {
            puts "macro $name is not placed"
            incr faults
            continue
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "macro $name lies outside the core"
            incr faults
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            puts "macro $name is off the manufacturing grid"
            incr faults
        }
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            puts "macro $name is turned [$inst getOrient]"
            incr faults
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                puts "macro $name overlaps [$other getName]"
                incr faults
            }
        }
        lappend macros $inst
    }
    return $faults
}

# every supply pin is on a supply net of its kind, and each supply net reaches its grid
proc check_supplies {} {
    set block [ord::get_db_block]
    set faults 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
                incr faults
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        if {[catch {check_power_grid -net [$net getName]} message]} {
            puts "supply net [$net getName]: $message"
            incr faults
        }
    }
    return $faults
}

proc check_placed_block {sdc_files modes} {
    set faults [dict create]
    dict set faults unconstrained [check_unconstrained_endpoints]
    dict set faults macros [check_macros]
    dict set faults supplies [check_supplies]
    dict set faults constraints [check_constraint_names $sdc_files $modes]
    set failed {}
    dict for {check count} $faults {
        puts "check $check: [expr {$count ? "FAIL ($count)" : "pass"}]"
        if {$count} {
            lappend failed $check
        }
    }
    if {[llength $failed]} {
        error "placed block fails: [join $failed {, }]"
    }
}

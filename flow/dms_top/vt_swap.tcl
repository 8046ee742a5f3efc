# Threshold-voltage swaps on the finished layout of the ECO stage, timed on that layout's own extraction.
#
# The ECO stage's rounds time the nets that they add on their pins alone, and the routed result read setup -22.7 ps,
# hold -11.0 ps and 29 slow pins in sign-off of run top-p11g, where the rounds had read +11.5 ps and +2.0 ps. A cell
# of the kit has the same outline and pins in each of its three flavors (RVT, LVT, SLVT; only the implant layers
# differ), so a swap between flavors changes no wire: the extraction stays true of the layout, and each swap is timed
# on it exactly, one corner a session as sign-off times it.
#
# VT_STEP is a mode and a kind, and may name a corner (slow or fast): slew and setup run at SS unless named otherwise
# and make cells faster, hold runs at FF and makes cells slower. A cell that one kind has changed is never changed back by the other, so that rounds cannot undo each other;
# every swap goes to VT_RECORD (step, instance, old master, new master), which the next round reads.

set step $::env(VT_STEP)
lassign [split $step _] mode kind corner
if {$corner eq ""} {
    set corner [expr {$kind eq "hold" ? "fast" : "slow"}]
}
if {$mode ni {high low shift} || $kind ni {slew setup hold} || $corner ni {slow fast}} {
    utl::error FLW 940 "VT_STEP $step is not a mode (high, low, shift), a kind (slew, setup, hold) and a corner (slow, fast)"
}
# margins in ps, the SDC's unit
set setup_margin $::env(VT_SETUP_MARGIN)
set hold_margin $::env(VT_HOLD_MARGIN)

source $::env(FLOW_LIB_DIR)/eco.tcl
source [file join [file dirname [info script]] eco_procs.tcl]
read_corner_libraries $corner [file join [file dirname $::env(VT_OUT)] liberty]
read_db $::env(VT_IN)
set_thread_count $::env(NUM_CORES)
# the parasitics come first, as in sign-off's timing: the SDC sets each port's budget from its registers' mean clock
# arrival when it is read, and read before the parasitics that arrival lacked the wires (589.2 against sign-off's
# 609.0 ps at m_axis_tready in high mode at SS on run top-p11g's layout)
read_spef -corner $corner $::env(VT_SPEF)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $::env(VT_SDC)
if {$mode in {high low}} {
    source [file join [file dirname $::env(VT_SDC)] dms_top_functional.sdc]
}

# the hold kind reads each partition output's earliest arrival from the partition's own timing, as the ECO stage's
# hold rounds do, since the views give every output the latest register's arrival
if {$kind eq "hold"} {
    assign_partition_early_arcs $corner
}

# earlier rounds' swaps: the direction in which each instance was last changed
set changed [dict create]
if {[file exists $::env(VT_RECORD)]} {
    set stream [open $::env(VT_RECORD)]
    while {[gets $stream line] >= 0} {
        if {[string match #* $line]} continue
        if {[llength $line] != 5} {
            utl::error FLW 944 "$::env(VT_RECORD): unparsed line: $line"
        }
        lassign $line done_step inst from to direction
        dict set changed $inst $direction
    }
    close $stream
}
set record [open $::env(VT_RECORD) a]

# flavors from slowest to fastest, by the suffix of the kit's cell names
set flavors {R L SL}
proc flavor_of {master} {
    if {[regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $master -> base flavor]} {
        return [list $base $flavor]
    }
    return {}
}

# a standard cell of the data path that may change flavor: no clock gate, latch, macro or partition, and a register
# only where registers is 1. A register's clock-to-output also times its scan path to the next register, which has
# no cell between them: a register made faster for setup missed hold by 0.4 ps there in shift mode (run top-p11v),
# so only the hold kind changes registers, and makes them slower, where no other cell of the path is left
proc swappable {inst {registers 0}} {
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || ([$master isSequential] && !$registers)} {
        return 0
    }
    set cell [get_property $inst ref_name]
    if {[flavor_of $cell] eq {} || [regexp {^(ICG|DLL|DHL)} $cell]} {
        return 0
    }
    return 1
}

# the instance's master one flavor faster (+1) or slower (-1), or {} at the end of the range
proc neighbour_master {inst step} {
    lassign [flavor_of [get_property $inst ref_name]] base flavor
    set index [expr {[lsearch $::flavors $flavor] + $step}]
    if {$index < 0 || $index >= [llength $::flavors]} {
        return {}
    }
    set name $base[lindex $::flavors $index]
    if {[[ord::get_db] findMaster $name] eq "NULL" || [llength [get_lib_cells -quiet */$name]] == 0} {
        return {}
    }
    return $name
}

set swaps 0
proc swap {inst master direction} {
    set name [get_full_name $inst]
    set old [get_property $inst ref_name]
    replace_cell $inst $master
    dict set ::changed $name $direction
    puts $::record [list $::step $name $old $master $direction]
    incr ::swaps
}

# data-path cells of a path, each with its fanout and whether it is a register
proc path_cells {path_end {registers 0}} {
    set pins [[$path_end path] pins]
    set cells {}
    # the pins run from the endpoint back to the startpoint: an output pin follows its cell's input pin
    for {set i 0} {$i < [llength $pins] - 1} {incr i} {
        set out [lindex $pins $i]
        set in [lindex $pins [expr {$i + 1}]]
        if {[sta::is_clock $out] || [get_property $out direction] ne "output"} continue
        set inst [$out instance]
        if {$inst eq "NULL" || [$in instance] ne $inst || ![swappable $inst $registers]} continue
        set net [get_nets -of_objects $out]
        set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        lappend cells [list $inst $fanout [[[sta::sta_to_db_inst $inst] getMaster] isSequential]]
    }
    return $cells
}

# the endpoints below a margin (ps, as every figure here); a later search or swap frees the paths of an earlier one,
# so only the pins are kept
# the clock pin of a path's launching register, and of the register whose pin is an endpoint, or {}
proc launch_clock_pin {path_end} {
    set pins [[$path_end path] pins]
    for {set i 0} {$i < [llength $pins] - 1} {incr i} {
        set pin [lindex $pins $i]
        set next [lindex $pins [expr {$i + 1}]]
        if {![sta::is_clock $pin] && [sta::is_clock $next] && [$next instance] eq [$pin instance]} {
            return $next
        }
    }
    return {}
}

proc capture_clock_pin {pin} {
    set inst [$pin instance]
    if {$inst eq "NULL"} {
        return {}
    }
    foreach candidate [get_pins -of_objects $inst -filter "direction == input"] {
        if {[sta::is_clock $candidate]} {
            return $candidate
        }
    }
    return {}
}

# the buffer or inverter that drives a register's clock pin, if it is a standard cell with flavors
proc leaf_buffer {clock_pin} {
    if {$clock_pin eq {}} {
        return {}
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] {
        set inst [$driver instance]
        if {$inst eq "NULL"} continue
        set cell [get_property $inst ref_name]
        if {[regexp {^(BUF|INV)} $cell] && [flavor_of $cell] ne {}} {
            return $inst
        }
    }
    return {}
}

proc ends_below {delay margin} {
    return [lmap path_end [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 1000 \
        -endpoint_path_count 1 -sort_by_slack] { $path_end pin }]
}

proc worst {delay} {
    return [sta::worst_slack -$delay]
}

puts [format "vt_swap %s: before, setup %.2f ps, hold %.2f ps" $step [worst max] [worst min]]

switch $kind {
    slew {
        # each pin over its slew limit: the driver of its net one flavor faster, up to SLVT, three passes at most
        for {set pass 0} {$pass < 3} {incr pass} {
            set file [file join [file dirname $::env(VT_OUT)] slew_$step.rpt]
            report_check_types -max_slew -violators > $file
            set stream [open $file]
            set drivers {}
            set read 0
            while {[gets $stream line] >= 0} {
                if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> name limit slew slack]} {
                    set pin [get_pins -quiet $name]
                    if {[llength $pin] == 0} {
                        # a port
                        continue
                    }
                    set net [get_nets -of_objects $pin]
                    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                        lappend drivers [get_full_name [$driver instance]]
                    }
                    incr read
                } elseif {[string match *VIOLATED* $line]} {
                    utl::error FLW 945 "$file: unparsed line: $line"
                }
            }
            close $stream
            set count 0
            foreach name [lsort -unique $drivers] {
                set inst [get_cells $name]
                if {![swappable $inst] || [dict exists $changed $name] && [dict get $changed $name] eq "slower"} continue
                set master [neighbour_master $inst 1]
                if {$master eq {}} continue
                swap $inst $master faster
                incr count
            }
            puts "vt_swap $step: pass $pass, $read pins over the slew limit, $count drivers made faster"
            if {$count == 0} break
        }
        report_check_types -max_slew -violators
    }
    setup {
        # each endpoint below the margin: the cells of its worst path made faster one at a time, the largest delay first
        foreach pin [ends_below max $setup_margin] {
            while {[get_property $pin slack_max] < $setup_margin} {
                set path_end [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
                set best {}
                set best_delay -1
                foreach entry [path_cells $path_end] {
                    lassign $entry inst fanout
                    set name [get_full_name $inst]
                    if {[dict exists $changed $name] && [dict get $changed $name] eq "slower"} continue
                    if {[neighbour_master $inst 1] eq {}} continue
                    set out [get_pins -of_objects $inst -filter "direction == output"]
                    set delay 0
                    foreach arc_pin [get_pins -of_objects $inst -filter "direction == input"] {
                        set d [expr {[get_property [lindex $out 0] arrival_max_rise] - [get_property $arc_pin arrival_max_rise]}]
                        if {$d > $delay} { set delay $d }
                    }
                    if {$delay > $best_delay} {
                        set best $inst
                        set best_delay $delay
                    }
                }
                if {$best eq {}} {
                    # then the launching register's leaf clock buffer faster and the capturing register's slower,
                    # each once: the misses of run top-p11g launch below the latest leaves of clk_core and capture
                    # on early ones (runs/dms_top_route.rst, section on clk_core skew)
                    set launch [leaf_buffer [launch_clock_pin $path_end]]
                    if {$launch ne {} && ![dict exists $changed [get_full_name $launch]]
                        && [neighbour_master $launch 1] ne {}} {
                        swap $launch [neighbour_master $launch 1] faster
                        continue
                    }
                    set capture [leaf_buffer [capture_clock_pin $pin]]
                    if {$capture ne {} && ![dict exists $changed [get_full_name $capture]]
                        && [neighbour_master $capture -1] ne {}} {
                        swap $capture [neighbour_master $capture -1] slower
                        continue
                    }
                    puts [format "vt_swap %s: %s stays at %.2f ps, no cell of its path can be made faster" $step \
                        [get_full_name $pin] [get_property $pin slack_max]]
                    break
                }
                swap $best [neighbour_master $best 1] faster
            }
        }
    }
    hold {
        # each endpoint below the margin: a cell of its earliest path made slower one flavor at a time, those that
        # drive this path alone first, then the others, and the launching register last
        foreach pin [ends_below min $hold_margin] {
            set tries 0
            while {[get_property $pin slack_min] < $hold_margin && $tries < 20} {
                incr tries
                set path_end [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0]
                set best {}
                set best_key {}
                foreach entry [path_cells $path_end 1] {
                    lassign $entry inst fanout register
                    set name [get_full_name $inst]
                    if {[dict exists $changed $name] && [dict get $changed $name] eq "faster"} continue
                    if {[neighbour_master $inst -1] eq {}} continue
                    set key [expr {$register ? 0 : ($fanout == 1 ? 2 : 1)}]
                    if {$best eq {} || $key > $best_key} {
                        set best $inst
                        set best_key $key
                    }
                }
                if {$best eq {}} {
                    puts [format "vt_swap %s: %s stays at %.2f ps, no cell of its path can be made slower" $step \
                        [get_full_name $pin] [get_property $pin slack_min]]
                    break
                }
                swap $best [neighbour_master $best -1] slower
            }
        }
    }
}
close $record

puts [format "vt_swap %s: %d swaps, after, setup %.2f ps, hold %.2f ps" $step $swaps [worst max] [worst min]]
write_db $::env(VT_OUT)

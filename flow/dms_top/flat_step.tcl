# Threshold-voltage swaps at the top decided on flat timing: the top's netlist with the partition's netlist read in
# place four times, each level with its own extraction, one mode and one corner a session, as the project's flat
# check (make check-flat) times them. Run in sta; flow/dms_top/flat_apply.tcl then makes the same swaps in the
# layout. As in the threshold-voltage stage, a swap between flavors changes no wire, so the extraction stays true.
#
# The partition's timing views cannot show two kinds of path that the flat check of run top-p11x found short of hold
# at FF, and each has a cell at the top that serves it alone:
#  - window: in shift mode one clock, clk_scan, reaches a partition at both its clk_core and clk_tap pins, and the
#    paths inside it between the two (FIFO entries into the framer, the pointer synchronizers) hold only while the
#    two pins' arrivals stay within a window; views carry no path between two clock pins. The top reaches each
#    partition's clk_tap pin in shift mode through a chain of buffers from the clk_scan tree to the tap's clock mux,
#    which clocks nothing else in any mode: its cells change flavor one at a time, towards the larger worst hold
#    over the partition's endpoints (-7.7 ps in u_tap1 at the framer and -6.3 ps in u_tap3 at the read pointer's
#    synchronizer on run top-p11x).
#  - sram: the address of an SRAM from a partition output, -6.9 ps at u_sram_2_0 in every mode at FF on run
#    top-p11x, where every cell between them is already RVT. The buffer that clocks that SRAM alone becomes faster.
# A move is kept only where it raises the worst hold that it aims at by at least 0.2 ps and leaves every other
# endpoint within 0.2 ps of the lower of its slack before and the margin.
#
# Environment: FLAT_STEP (window or sram), TOP_NETLIST, TAP_NETLIST, TOP_SPEF, TAP_SPEF, FLAT_RECORD (the stage's
# record of swaps: step, instance, old master, new master, direction; the netlist lacks the lines that follow it),
# FLAT_HOLD_MARGIN (ps).

set check "flat_step"
source [file join [file dirname [info script]] .. .. scripts timing_setup.tcl]
need_env {FLAT_STEP TOP_NETLIST TAP_NETLIST TOP_SPEF TAP_SPEF FLAT_RECORD FLAT_HOLD_MARGIN}
set step $::env(FLAT_STEP)
set margin $::env(FLAT_HOLD_MARGIN)
switch $step {
    window { set mode shift }
    sram { set mode high }
    default { fail "FLAT_STEP $step is not window or sram" }
}
set corner FF
set check "flat_step $step"

read_flat_design $mode $corner $::env(TOP_NETLIST) $::env(TAP_NETLIST) $::env(TOP_SPEF) $::env(TAP_SPEF)
set copies [lsort [lmap copy [get_cells -filter "ref_name == dms_tap" u_tap*] { get_full_name $copy }]]

# the record so far: every swap that the netlist may lack is made again, each where the instance still has its old
# master, and the direction of each instance's last change is kept so that no step reverses another's
set changed [dict create]
set replayed 0
if {[file exists $::env(FLAT_RECORD)]} {
    set stream [open $::env(FLAT_RECORD)]
    while {[gets $stream line] >= 0} {
        if {[string match #* $line]} continue
        if {[llength $line] != 5} {
            fail "$::env(FLAT_RECORD): unparsed line: $line"
        }
        lassign $line done_step name from to direction
        # the layout's names, where sta escapes the brackets of an escaped name
        set inst [sta::find_instance $name]
        if {$inst eq "NULL"} {
            set inst [sta::find_instance [string map {[ \\[ ] \\]} $name]]
        }
        if {$inst eq "NULL"} {
            fail "$::env(FLAT_RECORD): no instance $name"
        }
        if {[get_property $inst ref_name] eq $from} {
            replace_cell $inst $to
            incr replayed
        }
        dict set changed $name $direction
    }
    close $stream
}
puts "flat_step $step: $replayed swaps of the record made again in the netlist"
set record [open $::env(FLAT_RECORD) a]

set flavors {R L SL}
proc flavor_of {master} {
    if {[regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $master -> base flavor]} {
        return [list $base $flavor]
    }
    return {}
}
proc neighbour_master {inst direction} {
    set parts [flavor_of [get_property $inst ref_name]]
    if {$parts eq {}} {
        return {}
    }
    lassign $parts base flavor
    set index [expr {[lsearch $::flavors $flavor] + ($direction eq "faster" ? 1 : -1)}]
    if {$index < 0 || $index >= [llength $::flavors]} {
        return {}
    }
    set name $base[lindex $::flavors $index]
    if {![llength [get_lib_cells -quiet */$name]]} {
        return {}
    }
    return $name
}

# the driver pin of a pin's net, and the number of loads on that net
proc net_driver {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
        return {}
    }
    return [get_pins -quiet -of_objects $net -filter "direction == output"]
}
proc net_loads {pin} {
    set net [get_nets -quiet -of_objects $pin]
    return [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
}

# the top's buffers and inverters that clock only this pin: back from the pin, through each one-input cell whose
# output reaches one load; at a cell with more inputs (a clock mux), through the one input that carries a clock in
# this mode. after_mux 1 keeps only the cells beyond such a mux, which serve that mux input alone
proc exclusive_clock_cells {pin after_mux} {
    set cells {}
    set beyond 0
    while {1} {
        if {[net_loads $pin] != 1} break
        set driver [net_driver $pin]
        if {[llength $driver] != 1} break
        set inst [get_cells -of_objects $driver]
        if {[get_property $inst is_hierarchical] || [string match */* [get_full_name $inst]]} break
        set inputs [get_pins -of_objects $inst -filter "direction == input"]
        set clocked [lmap input $inputs { expr {[sta::is_clock $input] ? $input : [continue]} }]
        if {[llength $inputs] == 1 && [regexp {^(BUF|INV)} [get_property $inst ref_name]]} {
            if {!$after_mux || $beyond} {
                lappend cells $inst
            }
            set pin [lindex $inputs 0]
        } elseif {[llength $clocked] == 1} {
            set beyond 1
            set pin [lindex $clocked 0]
        } else {
            break
        }
    }
    return $cells
}

# hold endpoints up to the margin plus a band (each move changes a few ps at most) as {pin slack}
proc hold_ends {band} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -slack_max [expr {$::margin + $band}] \
                          -group_path_count 5000 -endpoint_path_count 1] {
        lappend ends [list [get_full_name [$path_end pin]] [get_property $path_end slack]]
    }
    return $ends
}

# the worst slack of the ends that the predicate accepts, and of the others
proc split_worst {ends predicate} {
    set inside 1e9
    set outside 1e9
    foreach end $ends {
        lassign $end name slack
        if {[{*}$predicate $name]} {
            set inside [expr {min($inside, $slack)}]
        } else {
            set outside [expr {min($outside, $slack)}]
        }
    }
    return [list $inside $outside]
}

proc swap {inst master direction} {
    set name [get_full_name $inst]
    set old [get_property $inst ref_name]
    replace_cell $inst $master
    dict set ::changed $name $direction
    puts $::record [list flat_$::step $name $old $master $direction]
    flush $::record
    puts [format "flat_step %s: %s %s to %s" $::step $name $old $master]
}

# moves of the candidates ({instance direction} each), one at a time, while one raises the worst slack of the ends
# that the predicate accepts by 0.2 ps or more and leaves the others within 0.2 ps of the lower of their slack and the
# margin: a flavor's input capacitance moves the clock of the cells beside it on the same net by about 0.1 ps
proc climb {candidates predicate label} {
    for {set move 0} {$move < 12} {incr move} {
        lassign [split_worst [hold_ends 15] $predicate] inside outside
        set floor [expr {min($outside, $::margin)}]
        if {$inside >= $::margin} break
        set best {}
        set best_inside $inside
        foreach candidate $candidates {
            lassign $candidate inst direction
            set name [get_full_name $inst]
            if {[dict exists $::changed $name] && [dict get $::changed $name] ne $direction} continue
            set master [neighbour_master $inst $direction]
            if {$master eq {}} continue
            set old [get_property $inst ref_name]
            replace_cell $inst $master
            lassign [split_worst [hold_ends 15] $predicate] trial_inside trial_outside
            replace_cell $inst $old
            puts [format "flat_step %s: trial %s %s: %.2f ps, elsewhere %.2f ps (now %.2f and %.2f)" $::step $name \
                $master $trial_inside $trial_outside $inside $outside]
            if {$trial_inside >= $best_inside + 0.2 && $trial_outside >= $floor - 0.2} {
                set best [list $inst $master $direction]
                set best_inside $trial_inside
            }
        }
        if {$best eq {}} break
        swap {*}$best
    }
    lassign [split_worst [hold_ends 15] $predicate] inside outside
    puts [format "flat_step %s: %s worst hold %.2f ps, elsewhere %.2f ps" $::step $label $inside $outside]
}

proc under {prefix name} {
    return [string match $prefix/* $name]
}
proc equals {pin name} {
    return [expr {$name eq $pin}]
}
proc on_instances {instances name} {
    return [expr {[join [lrange [split $name /] 0 end-1] /] in $instances}]
}

set ends [hold_ends 15]
puts [format "flat_step %s: before, worst hold %.2f ps" $step [lindex [split_worst $ends {equals {}}] 1]]
switch $step {
    window {
        foreach copy $copies {
            set chain [exclusive_clock_cells [get_pins $copy/clk_tap] 1]
            if {![llength $chain]} {
                puts "flat_step $step: no cell of the top clocks $copy/clk_tap alone beyond its clock mux"
                continue
            }
            puts "flat_step $step: $copy/clk_tap in shift mode through [join [lmap c $chain { get_full_name $c }]]"
            set candidates {}
            foreach inst $chain {
                lappend candidates [list $inst slower] [list $inst faster]
            }
            climb $candidates [list under $copy] $copy
        }
    }
    sram {
        # the SRAMs with an input below the margin, each a macro at the top
        set macros {}
        foreach end $ends {
            lassign $end name slack
            if {$slack >= $margin} continue
            set pin [get_pins -quiet $name]
            if {[llength $pin] != 1} {
                fail "no pin $name in the flat netlist"
            }
            set inst [get_cells -of_objects $pin]
            if {[string match */* [get_full_name $inst]] || [flavor_of [get_property $inst ref_name]] ne {}} continue
            lappend macros [get_full_name $inst]
        }
        set macros [lsort -unique $macros]
        # the buffers that clock each of them alone, moved together, since the SRAMs of a pair share the net ahead of
        # their own buffers and each buffer moves its pair's clock by 0.1 ps. A later clock at the launching
        # partition copy would serve too, but on run top-p11x it cost setup at SS on the copy's other outputs (flat
        # setup -18.3 ps against -8.4 with u_tap2's clk_core buffer made RVT), which a session at FF does not see
        set candidates {}
        foreach macro $macros {
            foreach clock_pin [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
                if {[sta::is_clock $clock_pin]} {
                    foreach cell [exclusive_clock_cells $clock_pin 0] {
                        lappend candidates [list $cell faster]
                    }
                }
            }
        }
        puts "flat_step $step: [llength $macros] SRAMs below the margin ([join $macros]), [llength $candidates] clock cells to move"
        if {[llength $macros]} {
            climb $candidates [list on_instances $macros] "their inputs"
        }
    }
}
close $record
set ends [hold_ends 15]
puts [format "flat_step %s: after, worst hold %.2f ps" $step [lindex [split_worst $ends {equals {}}] 1]]

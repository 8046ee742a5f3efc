# cells of the hand-built parts of the tree: port buffers, partition drivers and delay chains
set ::clock_drive_cell BUFx24_ASAP7_75t_L
set ::clock_port_cell BUFx24_ASAP7_75t_L
set ::clock_delay_cell BUFx4_ASAP7_75t_R
set ::clock_gate_cell ICGx4_ASAP7_75t_R

proc find_instance {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 911 "[llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}

proc instance_pin {name pin} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 912 "no instance $name"
    }
    return [$inst findITerm $pin]
}

proc driven_net {name pin} {
    return [[instance_pin $name $pin] getNet]
}

# clock pins that the tree builder must not balance: the SRAMs, which join the register tree afterwards, the
# partitions, whose own latency leaves them little of the top's, the divider and the forwarded clock's buffer, the
# glitch-free mux's own synchronizer clocks with the enable flops, and the scan clock, which only shifts and needs no
# balance between its roots; it stays on the clk_cfg mux, the only clock that reaches the copy of that mux which the
# tree builder makes for the gated half of clk_cfg
proc held_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
            lappend pins [$inst findITerm clk]
        }
    }
    foreach k {0 1 2 3} {
        lappend pins [instance_pin u_tap$k clk_core]
    }
    lappend pins [[find_instance {u_clock_root.divider$*}] findITerm CLK]
    lappend pins [instance_pin u_clock_root.u_buf_cfg_out.u_buf A]
    foreach side {hi lo} {
        lappend pins [instance_pin u_clock_root.u_mux_$side.u_ao22 A1]
    }
    foreach mux {hi lo core tap0 tap1 tap2 tap3} {
        lappend pins [instance_pin u_clock_root.u_mux_$mux.u_ao22 B1]
    }
    return $pins
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$inst findITerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}]
}

proc is_tree_cell {inst} {
    return [regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]
}

# register and partition clock pins below a net, through buffers, inverters and, unless told not to, clock gates
proc tree_sinks {net {through_gates 1}} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || ([is_register $inst] && [[$iterm getMTerm] getName] eq "CLK")} {
                lappend sinks $iterm
            } elseif {[is_tree_cell $inst] && ($through_gates || ![string match ICG* [[$inst getMaster] getName]])} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $sinks
}

# leaf nets of a tree below a net that clock registers directly and pass no clock gate, each with its driver's location
proc tree_leaves {net} {
    set leaves {}
    foreach sink [tree_sinks $net 0] {
        set inst [$sink getInst]
        if {![is_register $inst]} continue
        set leaf [$sink getNet]
        if {[dict exists $leaves [$leaf getName]]} continue
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set leaves [$leaf getName] [list $leaf {*}[[$iterm getInst] getLocation]]
            }
        }
    }
    return $leaves
}

proc nearest_leaf {leaves x y} {
    set best ""
    set best_distance 0
    dict for {name entry} $leaves {
        lassign $entry net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

proc sta_pin {iterm} {
    return [sta::find_pin [pin_name $iterm]]
}

# late arrival of a clock's rising edge at a pin at the slow corner, in ps
proc late_arrival {iterm clock} {
    if {[info commands ::clock_arrival::edges] eq ""} {
        source /opt/signoff/sdc.tcl
    }
    sta::worst_slack_cmd max
    set vertex [lindex [[sta_pin $iterm] vertices] 0]
    set arrival ""
    dict for {key time} [::clock_arrival::edges $vertex rise max] {
        lassign $key name corner edge
        if {$name eq $clock && $corner eq "slow" && $edge eq "rise"} {
            set arrival [sta::time_sta_ui $time]
        }
    }
    if {$arrival eq ""} {
        utl::error FLW 913 "$clock does not reach [[$iterm getInst] getName]/[[$iterm getMTerm] getName] at the slow corner"
    }
    return $arrival
}

# internal clock latency of a partition clock pin in ps, {earliest latest} from its Liberty view's clock tree paths
proc view_clock_latency {lib_file pin} {
    set stream [open $lib_file]
    set text [read $stream]
    close $stream
    set scale 1.0
    if {[regexp {time_unit\s*:\s*"1([pn])s"} $text -> unit] && $unit eq "n"} {
        set scale 1000.0
    }
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        utl::error FLW 914 "$lib_file has no pin $pin"
    }
    set end [string first "pin(" $text [expr {$start + 1}]]
    set body [string range $text $start $end]
    set latency {}
    foreach kind {min max} {
        if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \\S\\s*values\\(\"(\[-0-9.\]+)\"\\)" \
                $body -> value]} {
            utl::error FLW 915 "$lib_file gives no ${kind}_clock_tree_path for $pin"
        }
        lappend latency [expr {$value * $scale}]
    }
    return $latency
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# a chain of delay buffers in front of some loads of one net, placed at a location in um, grown until the probe pin
# is later by the shift less half a buffer's delay; each timing update is slow, so the chain grows in batches
proc pad_clock {loads location probe clock shift name} {
    set start [late_arrival $probe $clock]
    set count 0
    set step 0.0
    set later 0.0
    while {$later < $shift - $step / 2} {
        set batch [expr {$step > 0 ? max(1, int(($shift - $later) / $step + 0.5) - 1) : 1}]
        for {set index 0} {$index < $batch} {incr index} {
            set net [[lindex $loads 0] getNet]
            insert_buffer -buffer_cell $::clock_delay_cell -net [$net getName] \
                -load_pins [get_pins [lmap iterm $loads {pin_name $iterm}]] -location $location \
                -buffer_name ${name}_delay -net_name ${name}_delay
            foreach iterm [[[lindex $loads 0] getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set buffer [$iterm getInst]
                }
            }
            set loads [list [$buffer findITerm A]]
        }
        estimate_parasitics -placement
        set now [expr {[late_arrival $probe $clock] - $start}]
        set step [expr {($now - $later) / $batch}]
        set later $now
        incr count $batch
        if {$count > 60} {
            utl::error FLW 916 "$name: 60 delay buffers do not add $shift ps"
        }
    }
    puts [format "%s: %d delay buffers, %.1f ps later (asked %.1f)" $name $count $later $shift]
}

# the tree builder gives a root mux with gated and plain loads a copy of its own for one half; the clock is defined on
# the mux's own pin, so the copy's loads return to it
proc merge_root_copies {name} {
    set block [ord::get_db_block]
    set original [$block findInst $name]
    set root [[$original findITerm Y] getNet]
    foreach inst [$block getInsts] {
        if {$inst eq $original || ![string match "clone*$name" [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $root
            }
        }
        puts "[$inst getName] merged into $name"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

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

# a leaf of the tree builder's that gathers registers far apart gets a copy of its buffer for each group of
# registers more than a cluster apart, on the same parent net, so that no register waits behind a long leaf wire
# (in run top-p4 one leaf of the output registers spanned 216 um with 24 loads, and its slew was 180 ps at SS); leaves
# are named clknet_leaf_N, or clknet_..._leaf_ below a root of their own, which run top-p7 missed (a clk_cfg leaf
# over 100 um, 111 ps of clock slew at TT)
proc split_wide_leaves {span gap} {
    set block [ord::get_db_block]
    set split 0
    foreach net [$block getNets] {
        if {![string match clknet*leaf* [$net getName]]} continue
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

# the tree builder hangs some registers straight on a branch net that also drives leaf buffers, where a long wire
# gave 271 ps of clock slew at SS (run top-p6); each such register moves to the leaf of the nearest buffer on it
proc move_branch_sinks {} {
    set block [ord::get_db_block]
    set moved 0
    foreach net [$block getNets] {
        if {![string match clknet_* [$net getName]] || [string match clknet*leaf* [$net getName]]} continue
        set buffers {}
        set registers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL" && [string match clknet*leaf* [$output getName]]} {
                    lappend buffers $inst
                }
            } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
                lappend registers $iterm
            }
        }
        if {![llength $buffers] || ![llength $registers]} continue
        foreach iterm $registers {
            lassign [[$iterm getInst] getLocation] x y
            set best ""
            foreach buffer $buffers {
                lassign [$buffer getLocation] bx by
                set distance [expr {abs($bx - $x) + abs($by - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $buffer
                    set best_distance $distance
                }
            }
            set leaf [[$best findITerm Y] getNet]
            $iterm disconnect
            $iterm connect $leaf
            incr moved
        }
    }
    puts "moved $moved registers from branch nets to leaves"
}

# clk_cfg starts at the divider, whose x1 flop and x1 inverter took 296 ps at SS with slews of 159 and 223 ps,
# and clk_cfg reached its registers at 934 ps against 715 (run top-p6), so both are upsized
proc upsize_divider {} {
    set db [ord::get_db]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match {u_clock_root.divider$*} [$inst getName]]} continue
        $inst swapMaster [$db findMaster SDFHx4_ASAP7_75t_L]
        foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [string match INVx* [[$load getMaster] getName]]} {
                $load swapMaster [$db findMaster INVx4_ASAP7_75t_L]
                puts "[$load getName] after [$inst getName] is now INVx4"
            }
        }
        puts "[$inst getName] is now SDFHx4"
    }
}

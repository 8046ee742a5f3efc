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

# the loads of a cell's output net move to another net, and the cell and its output net go
proc bypass_cell {inst output target} {
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $target
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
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
                -load_pins [lmap iterm $loads {sta_pin $iterm}] -location $location \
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
        # the delay cell on a heavily loaded net can add far more than asked: the clk_cfg root's buffer added 120.5
        # ps for 44.1 asked, and clk_cfg reached its registers at 825.8 ps against 728.3 aimed (run top-p8). A single
        # buffer that overshoots by half again becomes the drive cell, and where that still leaves the loads further
        # from their target than none, it is taken out again
        if {$count == 1 && $later > 1.5 * $shift} {
            $buffer swapMaster [[ord::get_db] findMaster $::clock_drive_cell]
            estimate_parasitics -placement
            set later [expr {[late_arrival $probe $clock] - $start}]
            puts [format "%s: the delay buffer becomes %s, %.1f ps later (asked %.1f)" $name $::clock_drive_cell $later $shift]
        }
        if {$count == 1 && $later > 2 * $shift} {
            bypass_cell $buffer [[$buffer findITerm Y] getNet] [[$buffer findITerm A] getNet]
            estimate_parasitics -placement
            puts [format "%s: one delay buffer adds %.1f ps for %.1f asked and is removed" $name $later $shift]
            return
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

# load places {x y iterm} in groups whose box has a half perimeter of at most span (dbu), each cut along the longer side
# of its box at the widest gap between neighbouring loads
proc cluster_places {places span} {
    set xs [lmap place $places {lindex $place 0}]
    set ys [lmap place $places {lindex $place 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $places] < 2 || $width + $height <= $span} {
        return [list $places]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $places]
    set cut 1
    set widest -1
    for {set index 1} {$index < [llength $sorted]} {incr index} {
        set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $index
        }
    }
    return [concat [cluster_places [lrange $sorted 0 [expr {$cut - 1}]] $span] \
        [cluster_places [lrange $sorted $cut end] $span]]
}

# a leaf of the tree builder's that gathers registers far apart gets a copy of its buffer for each cluster of
# registers, on the same parent net, so that no register waits behind a long leaf wire (in run top-p4 one leaf of the
# output registers spanned 216 um with 24 loads, and its slew was 180 ps at SS). Leaves are named clknet_leaf_N, or
# clknet_..._leaf_ below a root of their own, which run top-p7 missed (a clk_cfg leaf over 100 um, 111 ps of clock
# slew at TT). Loads are clustered by location, each cluster's box at most span um in half perimeter: cut only at gaps
# along x, one group of six skid registers ran over 143 um of the north band on one buffer and read 141.5 ps of clock
# slew at TT (run top-p8)
proc split_wide_leaves {span} {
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
        if {[llength $places] < 2} continue
        set groups [cluster_places $places [expr {round($span * 1000)}]]
        if {[llength $groups] < 2} continue
        set buffer [$driver getInst]
        lassign [$buffer getLocation] driver_x driver_y
        set input [[$buffer findITerm A] getNet]
        set master [$buffer getMaster]
        set nearest [lindex [lsort -integer -index 1 [lmap group $groups {
            set gx [expr {[tcl::mathop::+ {*}[lmap place $group {lindex $place 0}]] / [llength $group]}]
            set gy [expr {[tcl::mathop::+ {*}[lmap place $group {lindex $place 1}]] / [llength $group]}]
            list $group [expr {abs($gx - $driver_x) + abs($gy - $driver_y)}]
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
        set xs [lmap place $places {lindex $place 0}]
        set ys [lmap place $places {lindex $place 1}]
        puts [format "split %s (%d loads over %.0f x %.0f um) into %d leaves" [$net getName] [llength $places] \
            [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / 1000.0}] \
            [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}] [llength $groups]]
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
            # the tree builder's dummy loads drive nothing
            if {$output eq "NULL"} continue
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
    bypass_cell $gate $gated $clock_net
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

# registers behind the stream's output ports and in front of m_axis_tready
proc stream_port_registers {} {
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
                lappend registers $inst
            }
        }
    }
    return [lsort -unique $registers]
}

# sign-off wants every port register within 50 ps of the mean clock arrival over the port registers, and the stream
# registers on the nearest leaves of the output gate's subtree were 59 ps early (run top-p6), so each early group on
# a leaf gets a delay buffer of its own
proc align_port_registers {clock window} {
    set registers [lsort -unique [lmap inst [stream_port_registers] {$inst findITerm CLK}]]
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
        insert_buffer -buffer_cell $::clock_delay_cell -net $leaf -load_pins [lmap pin $pins {sta_pin $pin}] \
            -location $location -buffer_name ${leaf}_port -net_name ${leaf}_port
        incr moved [llength $pins]
    }
    puts [format "port registers: %d, mean %.1f ps; %d more than %.0f ps early, on %d leaves, now behind a delay buffer" \
        [llength $registers] $target $moved $window [dict size $leaves]]
}

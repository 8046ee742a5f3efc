# scan twin of a kit flop with the same drive and Vt (DFFHQNx2 becomes SDFHx2, the falling-edge DFFLQNx1 becomes SDFLx1)
proc scan_master_name {name} {
    if {[regexp {^DFF([HL])QN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $name -> edge rest]} {
        return "SDF$edge$rest"
    }
    return ""
}

proc is_scan_flop {inst} {
    return [expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"}]
}

# the new instance takes the old one's name, nets and place, so registers keep their names
proc swap_scan_flops {scan_enable} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set scan_name [scan_master_name [[$inst getMaster] getName]]
        if {$scan_name eq ""} {
            continue
        }
        set name [$inst getName]
        set scan_inst [odb::dbInst_create $block [$db findMaster $scan_name] "${name}__scan"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $enable_net
        $scan_inst setOrient [$inst getOrient]
        lassign [$inst getLocation] x y
        $scan_inst setLocation $x $y
        odb::dbInst_destroy $inst
        $scan_inst rename $name
        incr count
    }
    puts "swap_scan_flops: $count flops replaced by scan flops"
    return $count
}

# the clock port that reaches a flop, through clock gates, buffers and inverters
proc clock_source_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# order of units along a serpentine over horizontal bands, so that each link of the chain is short
proc serpentine_order {units band_height} {
    set keyed {}
    foreach unit $units {
        lassign [[lindex $unit 0] getLocation] x y
        set band [expr {int($y / $band_height)}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $key $unit]
    }
    return [lmap item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {lindex $item 2}]
}

proc connect_chain {flops scan_in scan_out max_length} {
    if {[llength $flops] > $max_length} {
        error "connect_chain: [llength $flops] flops from $scan_in, limit $max_length"
    }
    set block [ord::get_db_block]
    set previous [[$block findBTerm $scan_in] getNet]
    foreach inst $flops {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set qn [$inst findITerm QN]
        if {[$qn getNet] eq "NULL"} {
            $qn connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set previous [$qn getNet]
    }

    # scan_out is tied low in the RTL, so its tie cell goes once nothing else uses it
    set port [$block findBTerm $scan_out]
    set old_net [$port getNet]
    $port disconnect
    $port connect $previous
    foreach iterm [$old_net getITerms] {
        set inst [$iterm getInst]
        if {[string match "TIE*" [[$inst getMaster] getName]] && [llength [$old_net getITerms]] == 1} {
            odb::dbInst_destroy $inst
        }
    }
    if {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
        odb::dbNet_destroy $old_net
    }
}

# chains never mix clock domains and are split between them by flop count
proc stitch_scan_chains {scan_ins scan_outs max_length} {
    set block [ord::get_db_block]
    set domains [dict create]
    set by_name [dict create]
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst]} {
            set port [clock_source_port $inst]
            if {$port eq ""} {
                error "stitch_scan_chains: no clock port reaches [$inst getName]"
            }
            dict lappend domains $port $inst
            dict set by_name [$inst getName] $inst
        }
    }

    set total [dict size $by_name]
    set chain_count [llength $scan_ins]
    set shares [dict create]
    set given 0
    dict for {port insts} $domains {
        set count [llength $insts]
        set share [expr {max(1, int(ceil(double($count) / $max_length)), int(round(double($chain_count) * $count / $total)))}]
        dict set shares $port $share
        incr given $share
    }
    set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
    dict incr shares $largest [expr {$chain_count - $given}]

    set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
    set band [ord::microns_to_dbu [expr {8 * $row_height}]]
    set chain 0
    foreach port [lsort [dict keys $domains]] {
        set insts [dict get $domains $port]
        # a synchronizer's two stages form one unit, and falling-edge flops come first
        set falling {}
        set rising {}
        foreach inst $insts {
            set name [$inst getName]
            if {[regsub {stage2} $name stage1 first] && [dict exists $by_name $first]} {
                continue
            }
            set unit [list $inst]
            if {[regsub {stage1} $name stage2 second] && [dict exists $by_name $second]} {
                lappend unit [dict get $by_name $second]
            }
            if {[string match "SDFL*" [[$inst getMaster] getName]]} {
                lappend falling $unit
            } else {
                lappend rising $unit
            }
        }
        set units [concat [serpentine_order $falling $band] [serpentine_order $rising $band]]

        set share [dict get $shares $port]
        set target [expr {double([llength $insts]) / $share}]
        set flops {}
        set done 0
        foreach unit $units {
            lappend flops {*}$unit
            if {[llength $flops] >= $target && $done < $share - 1} {
                connect_chain $flops [lindex $scan_ins $chain] [lindex $scan_outs $chain] $max_length
                puts "scan chain $chain: $port, [llength $flops] flops"
                set flops {}
                incr done
                incr chain
            }
        }
        connect_chain $flops [lindex $scan_ins $chain] [lindex $scan_outs $chain] $max_length
        puts "scan chain $chain: $port, [llength $flops] flops"
        incr chain
    }

    foreach inst [dict values $by_name] {
        if {[[$inst findITerm SI] getNet] eq "NULL"} {
            error "stitch_scan_chains: [$inst getName] is on no chain"
        }
    }
}

# the scan flop whose SI a net reaches, directly or through buffers: the port buffer, and at the top the buffers
# that placement's repair put on long scan links
proc next_scan_flop {net} {
    set pending [list $net]
    for {set depth 0} {$depth < 16 && [llength $pending]} {incr depth} {
        set outputs {}
        foreach net $pending {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return $inst
                }
                if {[$iterm isInputSignal] && [string match "BUF*" [[$inst getMaster] getName]]} {
                    lappend outputs [[$inst findITerm Y] getNet]
                }
            }
        }
        set pending $outputs
    }
    return ""
}

# whether a net reaches a port through buffers
proc reaches_port {net port} {
    set pending [list $net]
    for {set depth 0} {$depth < 16 && [llength $pending]} {incr depth} {
        set outputs {}
        foreach net $pending {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $port} {
                    return 1
                }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [string match "BUF*" [[$inst getMaster] getName]]} {
                    lappend outputs [[$inst findITerm Y] getNet]
                }
            }
        }
        set pending $outputs
    }
    return 0
}

# the flops of one stitched chain in shift order
proc chain_flops {scan_in} {
    set net [[[ord::get_db_block] findBTerm $scan_in] getNet]
    set flops {}
    while {[set next [next_scan_flop $net]] ne ""} {
        if {![is_scan_flop $next]} {
            error "chain_flops: $scan_in reaches [$next getName], which is no scan flop"
        }
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
    return $flops
}

# after the tree is built, each chain is stitched again through its flops grouped by clock leaf net, so that
# most scan links join flops of one leaf buffer and need no hold buffer
proc restitch_by_clock_leaf {scan_ins scan_outs} {
    set block [ord::get_db_block]
    set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
    set band [ord::microns_to_dbu [expr {4 * $row_height}]]
    foreach scan_in $scan_ins scan_out $scan_outs {
        set flops [chain_flops $scan_in]
        if {![llength $flops]} {
            error "restitch_by_clock_leaf: no chain from $scan_in"
        }
        set head_net [[[lindex $flops 0] findITerm SI] getNet]
        set tail_net [[[lindex $flops end] findITerm QN] getNet]

        # synchronizer stages stay together, first stage ahead
        set names [dict create]
        foreach inst $flops {
            dict set names [$inst getName] $inst
        }
        set leaves [dict create]
        foreach inst $flops {
            set name [$inst getName]
            if {[regsub {stage2} $name stage1 first] && [dict exists $names $first]} {
                continue
            }
            set unit [list $inst]
            if {[regsub {stage1} $name stage2 second] && [dict exists $names $second]} {
                lappend unit [dict get $names $second]
            }
            dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $unit
        }

        # leaves in a serpentine by their first unit, units of a leaf in a serpentine too
        set groups {}
        dict for {leaf units} $leaves {
            lappend groups [list [lindex $units 0 0] [serpentine_order $units $band]]
        }
        set order {}
        foreach group [serpentine_order $groups [expr {4 * $band}]] {
            foreach unit [lindex $group 1] {
                lappend order {*}$unit
            }
        }

        set previous $head_net
        foreach inst $order {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
        }

        # the scan output's buffers or port move to the new last flop
        foreach iterm [$tail_net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI" && [string match "BUF*" [[[$iterm getInst] getMaster] getName]]} {
                if {[reaches_port [[[$iterm getInst] findITerm Y] getNet] $scan_out]} {
                    $iterm disconnect
                    $iterm connect $previous
                }
            }
        }
        foreach bterm [$tail_net getBTerms] {
            if {[$bterm getName] eq $scan_out} {
                $bterm disconnect
                $bterm connect $previous
            }
        }
        puts "scan chain $scan_in: [llength $order] flops in [dict size $leaves] clock leaves"
    }
}

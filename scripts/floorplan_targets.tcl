proc fail {message} {
    puts "FAIL floorplan_targets: $message"
    exit 1
}

foreach name {ODB LEVEL CONFIG_MK} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set level $::env(LEVEL)
if {$level ni {dms_tap dms_top}} {
    fail "unknown level $level"
}
foreach path [list $::env(ODB) $::env(CONFIG_MK)] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$::env(ODB) holds no block"
}
set failures {}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# routing layers of the flow
set top_layer [dict get {dms_tap M6 dms_top M7} $level]
set stream [open $::env(CONFIG_MK)]
set settings [read $stream]
close $stream
if {![regexp -line {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $settings -> layer]} {
    lappend failures "MAX_ROUTING_LAYER is not set in $::env(CONFIG_MK)"
} elseif {$layer ne $top_layer} {
    lappend failures "MAX_ROUTING_LAYER is $layer, not $top_layer"
}
set top_level_number [string range $top_layer 1 end]

# pin sides
set die [$block getDieArea]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
if {$level eq "dms_tap"} {
    set sides {
        {link_*} south {}
        {lb_* px_* cfg_* stat_*} north {M3 M5}
        {seam_w_*} west_upper {}
        {seam_e_*} east_upper {}
    }
} else {
    set sides {
        {tap*_data* tap*_valid tap*_sof tap*_sol tap*_eof clk_tap* rst_tap*} south {}
        {m_axis_*} north {}
        {s_axil_* irq clk_cfg_out clk_hi clk_lo clk_scan rst_n rate_sel test_mode scan_en} west {}
    }

    # the partitions' chains, bits 31 to 0, leave on the south edge beside their partitions, the top's own on the east
    set partition_scan {}
    set top_scan {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^scan_(in|out)\[([0-9]+)\]$} [$bterm getName] -> direction bit]} {
            if {$bit < 32} {
                lappend partition_scan [$bterm getName]
            } else {
                lappend top_scan [$bterm getName]
            }
        }
    }
    if {[llength $partition_scan] != 64 || [llength $top_scan] == 0} {
        lappend failures "[llength $partition_scan] partition and [llength $top_scan] top scan ports, not 64 and some"
    }
    lappend sides [string map {[ ? ] ?} $partition_scan] south {} [string map {[ ? ] ?} $top_scan] east {}
}

proc pin_edge {box die} {
    set distances [list \
        south [expr {[$box yMin] - [$die yMin]}] \
        north [expr {[$die yMax] - [$box yMax]}] \
        west [expr {[$box xMin] - [$die xMin]}] \
        east [expr {[$die xMax] - [$box xMax]}]]
    set nearest ""
    set best ""
    foreach {edge distance} $distances {
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $edge
        }
    }
    return $nearest
}

set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[string range $layer 1 end] > $top_level_number} {
                lappend failures "pin $name on $layer, above $top_layer"
            }
            foreach {patterns side layers} $sides {
                set matched 0
                foreach pattern $patterns {
                    if {[string match $pattern $name]} {
                        set matched 1
                    }
                }
                if {!$matched} {
                    continue
                }
                incr checked
                set edge [pin_edge $box $die]
                set wanted [lindex [split $side _] 0]
                if {$edge ne $wanted} {
                    lappend failures "pin $name on the $edge edge, not $wanted"
                }
                if {[string match *_upper $side] && [$box yMin] < $middle_y} {
                    lappend failures "pin $name in the lower half"
                }
                if {$layers ne {} && $layer ni $layers} {
                    lappend failures "pin $name on $layer, not on [join $layers { or }]"
                }
            }
        }
    }
}
puts "$checked pin shapes checked against their sides"
if {$checked == 0} {
    lappend failures "no pin matched any side rule"
}

# scan chains: follow SI from each scan_in port, and each flop's clock back to its port
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set next "NULL"
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A A1 B1 clk}} {
                if {[$input getNet] ne "NULL" && [[$input getNet] getSigType] ni {POWER GROUND}} {
                    set next [$input getNet]
                    break
                }
            }
        }
        set net $next
    }
    return ""
}

# the SI pin that a net reaches, through buffers and inverters that repair added; every branch is followed, since a
# flop's QN can feed a hold buffer towards the next SI and a functional inverter beside it
proc next_scan_pin {net} {
    set frontier [list $net]
    for {set depth 0} {$depth < 12 && [llength $frontier] > 0} {incr depth} {
        set onward {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return $iterm
                }
                if {[regexp {^(BUF|INV|HB|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
                    foreach output [[$iterm getInst] getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend onward [$output getNet]
                        }
                    }
                }
            }
        }
        set frontier $onward
    }
    return ""
}

if {$level eq "dms_tap"} {
    set chain_count 0
    foreach bterm [$block getBTerms] {
        if {![string match {scan_in*} [$bterm getName]]} {
            continue
        }
        incr chain_count
        set net [$bterm getNet]
        set length 0
        set domains {}
        set last ""
        while {$length < 5000} {
            set pin [next_scan_pin $net]
            if {$pin eq ""} {
                break
            }
            set flop [$pin getInst]
            incr length
            set last [$flop getName]
            set root [clock_root [$flop findITerm CLK]]
            if {$root ni $domains} {
                lappend domains $root
            }
            set net [[$flop findITerm QN] getNet]
        }
        puts "chain [$bterm getName]: $length flops, clocks [join $domains { }]"
        if {$length == 0} {
            lappend failures "chain [$bterm getName] reaches no flop"
        }
        if {$length > 1000} {
            lappend failures "chain [$bterm getName] has $length flops, over 1000"
        }
        if {[llength $domains] != 1 || [lindex $domains 0] eq ""} {
            lappend failures "chain [$bterm getName] has clocks '$domains', not one clock port"
        }
        if {[regexp {sync.*stage1} $last]} {
            lappend failures "chain [$bterm getName] ends on a synchronizer's first stage ($last)"
        }
    }
    if {$chain_count != 8} {
        lappend failures "$chain_count scan chains, not 8"
    }
}

# macros of the top: facing SRAM pairs and free gaps between groups
if {$level eq "dms_top"} {
    for {set tap 0} {$tap < 4} {incr tap} {
        set group {}
        foreach inst [$block getInsts] {
            if {[string match "u_sram_${tap}_*" [$inst getName]] && [[$inst getMaster] isBlock]} {
                lappend group [list [[$inst getBBox] xMin] $inst]
            }
        }
        if {[llength $group] != 4} {
            lappend failures "tap $tap has [llength $group] SRAMs, not 4"
            continue
        }
        set group [lsort -integer -index 0 $group]
        set orients {}
        foreach entry $group {
            lappend orients [[lindex $entry 1] getOrient]
        }
        if {$orients ne {MY R0 MY R0}} {
            lappend failures "SRAMs of tap $tap are oriented $orients, not MY R0 MY R0"
        }
        foreach {left right} {0 1 2 3} {
            set gap [microns [expr {[[[lindex $group $right 1] getBBox] xMin] - [[[lindex $group $left 1] getBBox] xMax]}]]
            if {$gap < 5.5 || $gap > 6.5} {
                lappend failures [format "pin channel of tap %d SRAMs %d and %d is %.2f um, not 6" $tap $left $right $gap]
            }
        }
        set group_right([expr {$tap}]) [[[lindex $group 3 1] getBBox] xMax]
        set group_left([expr {$tap}]) [[[lindex $group 0 1] getBBox] xMin]
        foreach entry $group {
            set box [[lindex $entry 1] getBBox]
            if {![info exists sram_bottom] || [$box yMin] < $sram_bottom} {
                set sram_bottom [$box yMin]
            }
            if {![info exists sram_top] || [$box yMax] > $sram_top} {
                set sram_top [$box yMax]
            }
        }
    }
    for {set tap 0} {$tap < 3} {incr tap} {
        if {![info exists group_right($tap)] || ![info exists group_left([expr {$tap + 1}])]} {
            continue
        }
        set gap_left $group_right($tap)
        set gap_right $group_left([expr {$tap + 1}])
        set covered 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {![$blockage isSoft] && [$box xMin] <= $gap_left && [$box xMax] >= $gap_right} {
                set covered 1
            }
        }

        # the flow takes the rows out of the gap instead of blocking it
        set rows 0
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box xMin] < $gap_right && [$box xMax] > $gap_left && [$box yMax] > $sram_bottom && [$box yMin] < $sram_top} {
                incr rows
            }
        }
        if {!$covered && $rows > 0} {
            lappend failures "the gap between the SRAM groups of taps $tap and [expr {$tap + 1}] has $rows rows and no placement blockage"
        }
        set cells 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {ENDCAP CORE_WELLTAP}} {
                continue
            }
            set box [$inst getBBox]
            if {[$box xMin] < $gap_right && [$box xMax] > $gap_left && [$box yMax] > $sram_bottom && [$box yMin] < $sram_top} {
                incr cells
            }
        }
        if {$cells > 0} {
            lappend failures "the gap between the SRAM groups of taps $tap and [expr {$tap + 1}] holds $cells cells"
        }
    }
}

foreach failure $failures {
    puts "FAIL floorplan_targets: $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "PASS floorplan_targets: $level"

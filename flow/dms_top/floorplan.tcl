source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set site_width 0.054
set row_height 0.27

# scan flops first, because the placement regions below hold instances and a swap replaces them
swap_scan_flops scan_en

# the buffer of the forwarded clock stays, because the port needs a driver of its own
set forward_net [[$block findBTerm clk_cfg_out] getNet]
foreach iterm [$forward_net getITerms] {
    if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 1
    }
}

# macros by query
set taps {}
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] eq "dms_tap" && [regexp {^u_tap(\d)$} [$inst getName] -> k]} {
        dict set taps $k $inst
    } elseif {[$master getName] eq "fakeram_256x64" && [regexp {^u_sram_(\d)_(\d)\.} [$inst getName] -> k i]} {
        dict set srams $k $i $inst
    } else {
        utl::error FLW 901 "macro [$inst getName] ([$master getName]) has no place in the floorplan"
    }
}
set sram_count 0
dict for {k group} $srams {
    incr sram_count [dict size $group]
}
if {[dict size $taps] != 4 || $sram_count != 16} {
    utl::error FLW 902 "expected u_tap0..3 and u_sram_<k>_0..3"
}
set tap_master [[dict get $taps 0] getMaster]
set tap_width [ord::dbu_to_microns [$tap_master getWidth]]
set tap_height [ord::dbu_to_microns [$tap_master getHeight]]
set sram_master [[dict get $srams 0 0] getMaster]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]

# partitions in a row on the south edge, each over its own tap pins
set tap_bottom [expr {$core_bottom + $::tap_lift}]
set tap_pitch [expr {round(($tap_width + $::tap_channel) / $site_width) * $site_width}]
set row_width [expr {3 * $tap_pitch + $tap_width}]
set first_tap [expr {round((($core_left + $core_right - $row_width) / 2) / $site_width) * $site_width}]

# place_macro snaps to its grid, so the regions below take the placed edges
proc edges {inst} {
    set box [$inst getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
}
for {set k 0} {$k < 4} {incr k} {
    set inst [dict get $taps $k]
    place_macro -macro_name [$inst getName] -location [list [expr {$first_tap + $k * $tap_pitch}] $tap_bottom] -orientation R0
    lassign [edges $inst] x($k) tap_bottom tap_right($k) tap_top
}

# four srams over each partition as two facing pairs
# the left sram of a pair is mirrored, so that both pin edges face the capture channel between them
# the srams go down to the row grid, since rounding up put them 12.144 um over the lifted partitions (run top-p8)
set sram_bottom [expr {floor(($tap_top + $::sram_gap) / $row_height + 1e-6) * $row_height}]
set sram_top [expr {$sram_bottom + $sram_height}]
set pair_width [expr {2 * $sram_width + $::capture_channel}]
set group_width [expr {2 * $pair_width}]
for {set k 0} {$k < 4} {incr k} {
    set group_left [expr {round(($x($k) + ($tap_width - $group_width) / 2) / $site_width) * $site_width}]
    for {set pair 0} {$pair < 2} {incr pair} {
        set first [dict get $srams $k [expr {2 * $pair}]]
        set second [dict get $srams $k [expr {2 * $pair + 1}]]
        set left [expr {$group_left + $pair * $pair_width}]
        place_macro -macro_name [$first getName] -location [list $left $sram_bottom] -orientation MY
        place_macro -macro_name [$second getName] -location [list [expr {$left + $sram_width + $::capture_channel}] $sram_bottom] \
            -orientation R0
        if {$pair == 0} {
            set group_start($k) [lindex [edges $first] 0]
        }
        lassign [edges $second] - sram_bottom group_end($k) sram_top
    }
}
if {$sram_top + $::output_band > $core_top} {
    utl::error FLW 903 "the output band has [expr {$core_top - $sram_top}] um, less than $::output_band"
}

# gaps between sram groups lose their rows, so that no cell can go there
# a placement blockage is not used: global placement counts it against every fence
proc remove_rows {block x0 y0 x1 y1} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
        set site [$row getSite]
        lassign [$row getOrigin] x y
        set name [$row getName]
        set orient [$row getOrient]
        set spacing [$row getSpacing]
        odb::dbRow_destroy $row
        set left_sites [expr {($x0 - $x) / $spacing}]
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_left $site $x $y $orient HORIZONTAL $left_sites $spacing
        }
        set right_start [expr {$x + int(ceil(double($x1 - $x) / $spacing)) * $spacing}]
        set right_sites [expr {([$box xMax] - $right_start) / $spacing}]
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_right $site $right_start $y $orient HORIZONTAL $right_sites $spacing
        }
    }
}
for {set k 0} {$k < 3} {incr k} {
    set box [lmap value [list $group_end($k) $sram_bottom $group_start([expr {$k + 1}]) $sram_top] {
        expr {round($value * $dbu)}
    }]
    remove_rows $block {*}$box
}

# the strips between the core's edges and the outer sram groups lose their rows too: the register file's logic
# spilled into the west one, where only M5 and M7 could take it north, and global routing overflowed there (run top-p4)
foreach {x0 x1} [list $core_left $group_start(0) $group_end(3) $core_right] {
    remove_rows $block {*}[lmap value [list $x0 $sram_bottom $x1 $sram_top] { expr {round($value * $dbu)} }]
}

# placement regions, matched on instance names without escapes
# a box that ends between sites lets the legalizer put a cell across its edge, so boxes shrink to whole sites and rows
proc add_region {block name type box patterns} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    set width [$site getWidth]
    set height [$site getHeight]
    set x0 [expr {[$core xMin] + (($x0 - [$core xMin] + $width - 1) / $width) * $width}]
    set x1 [expr {[$core xMin] + (($x1 - [$core xMin]) / $width) * $width}]
    set y0 [expr {[$core yMin] + (($y0 - [$core yMin] + $height - 1) / $height) * $height}]
    set y1 [expr {[$core yMin] + (($y1 - [$core yMin]) / $height) * $height}]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    $region setRegionType $type
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
        set label [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[regexp $pattern $label]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        utl::error FLW 904 "region $name matches no cell"
    }
}

# synthesis names only the registers, so an unnamed gate joins a group when every cell that it touches is in that
# group, unnamed or a macro; nets of many pins (clocks, resets, enables) are passed over
proc grow_groups {block rounds} {
    for {set round 0} {$round < $rounds} {incr round} {
        set joined 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || ![string match _* [$inst getName]]} continue
            set groups {}
            set foreign 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    set group [$neighbour getGroup]
                    if {$group ne "NULL"} {
                        dict set groups [$group getName] $group
                    } elseif {![string match _* [$neighbour getName]] && ![[$neighbour getMaster] isBlock]} {
                        set foreign 1
                    }
                }
            }
            if {!$foreign && [dict size $groups] == 1} {
                [lindex [dict values $groups] 0] addInst $inst
                incr joined
            }
        }
        if {!$joined} break
    }
}

# clock root at the die centre, at the top of the middle channel
set root_left $tap_right(1)
set root_right $x(2)
set root_bottom [expr {$tap_top - 6.0}]
add_region $block clock_root EXCLUSIVE [list $root_left $root_bottom $root_right $tap_top] \
    {{^u_clock_root\.} {^u_reset_sync_hi\.} {^u_reset_sync_lo\.} {^u_reset_control\.}}

# seam stores and crossbar state in the partition channel below their seam
for {set j 0} {$j < 3} {incr j} {
    set top [expr {$j == 1 ? $root_bottom : $tap_top}]
    add_region $block seam_$j EXCLUSIVE [list $tap_right($j) $tap_bottom $x([expr {$j + 1}]) $top] \
        [list "^u_seam_store_${j}_" "^u_seam_xbar\\.g_seam\\\[$j\\\]"]
}

# register file at the west end of the north band by the axi pins, output packer and registers in the rest of it
# each tap's staged and snapshot configuration registers sit at the foot of the band over that tap's sram group:
# in the register file they sent 648 configuration wires from one corner across the die, and global routing
# overflowed over the srams of tap 0 and east of the register file (run top-p3)
set band_bottom [expr {$sram_top + 1.0}]
set regs_right [expr {$core_left + $::register_file_width}]
set configuration_top [expr {$band_bottom + $::configuration_band}]
for {set k 0} {$k < 4} {incr k} {
    add_region $block configuration_$k EXCLUSIVE \
        [list [expr {max($group_start($k), $regs_right)}] $band_bottom $group_end($k) $configuration_top] \
        [list "^u_regs\\.g_tap\\\[$k\\\]\\."]
}
# both fences stop short of their edge, so that the port buffers of the axi and stream pins stay beside their pins
add_region $block register_file EXCLUSIVE [list [expr {$core_left + $::port_rows}] $band_bottom $regs_right $core_top] \
    {{^u_regs\.}}
add_region $block output_band EXCLUSIVE [list $regs_right $configuration_top $core_right [expr {$core_top - $::port_rows}]] \
    {{^u_out_packer\.}}

grow_groups $block 2
foreach region [$block getRegions] {
    set area 0.0
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            set area [expr {$area + [master_area [$inst getMaster]]}]
        }
    }
    set box [lindex [$region getBoundaries] 0]
    set fill [expr {100 * $area / ([ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]])}]
    puts [format "region %-14s %6.1f um2 of cells, %3.0f%% full" [$region getName] $area $fill]
}

# tap links on the south edge under the link pins of their partition
set m5_keepouts [strap_keepouts $::strap_m5]
for {set k 0} {$k < 4} {incr k} {
    set from [expr {($x($k) + 0.05 * $tap_width) / $die_width}]
    set to [expr {($x($k) + 0.95 * $tap_width) / $die_width}]
    place_pin_row [port_names tap${k}_*] south M3 $from $to
    set from [expr {($x($k) + 0.46 * $tap_width) / $die_width}]
    set to [expr {($x($k) + 0.54 * $tap_width) / $die_width}]
    place_pin_row [list clk_tap$k rst_tap${k}_n] south M5 $from $to $m5_keepouts
}

# output stream on the north edge, with m_axis_tready in the middle of the row, because its load enable reaches
# every port register and has the tightest budget of the block
set stream_pins [lsearch -all -inline -not -exact [port_names m_axis_*] m_axis_tready]
set middle [expr {[llength $stream_pins] / 2}]
place_pin_row [linsert $stream_pins $middle m_axis_tready] north M5 0.13 0.98 $m5_keepouts

# control at the north end of the west edge, clocks and mode at the height of the clock root
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
place_pin_row [concat [port_names s_axil_*] irq clk_cfg_out] west M4 [expr {$band_bottom / $die_height}] 0.99
set root_height [expr {($tap_top - 5.0) / $die_height}]
place_pin_row {clk_hi clk_lo clk_scan rst_n rate_sel test_mode scan_en} west M4 [expr {$root_height - 0.03}] \
    [expr {$root_height + 0.03}]

# each partition's scan ports on the south edge of the channel east of it, where its scan pins are; from the east edge,
# tap 0's chains crossed the die where only the strips above and below the partitions route east to west (run top-p6)
set channel_ends [list $x(1) $x(2) $x(3) $core_right]
for {set k 0} {$k < 4} {incr k} {
    set names {}
    foreach bit {0 1 2 3 4 5 6 7} {
        set index [expr {8 * $k + $bit}]
        lappend names scan_in\[$index\] scan_out\[$index\]
    }
    set from [expr {($tap_right($k) + 1.0) / $die_width}]
    set to [expr {([lindex $channel_ends $k] - 1.0) / $die_width}]
    place_pin_row $names south M3 $from $to
}

# the top's own chains on the east edge
place_pin_row [concat $::top_scan_ins $::top_scan_outs] east M4 0.10 0.90

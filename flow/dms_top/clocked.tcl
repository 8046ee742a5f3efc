source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] tree.tcl]

# the held pins go back on the tree here and the tree is brought to its targets in balance.tcl, in a session of its
# own: after the tree builder has timed the placement's clocks, OpenSTA kept their clock groups for the clocks that
# the constraints define again, which timed scan_en into clk_core (-7.5 ns)
set block [ord::get_db_block]

merge_root_copies u_clock_root.u_mux_cfg.u_ao22
merge_root_copies u_clock_root.u_mux_core.u_ao22
estimate_parasitics -placement

# scan clock, from its port buffer to one buffer beside the root muxes
set scan_net [[[[lindex [[[$block findBTerm clk_scan] getNet] getITerms] 0] getInst] findITerm Y] getNet]
set root_box [[find_instance u_clock_root.u_mux_core.u_ao22] getBBox]
set root_location [list [ord::dbu_to_microns [$root_box xMin]] [ord::dbu_to_microns [$root_box yMin]]]
foreach mux {hi lo core tap0 tap1 tap2 tap3} {
    [instance_pin u_clock_root.u_mux_$mux.u_ao22 B1] connect $scan_net
}
estimate_parasitics -placement
insert_buffer -buffer_cell $::clock_drive_cell -net [$scan_net getName] -location $root_location \
    -buffer_name clk_scan_root -net_name clk_scan_root

# the divider, the mux synchronizers and the partitions hang on the roots ahead of any delay, so that clk_cfg starts
# early enough, each enable flop switches next to its AND cell and each partition keeps room for its own latency
set core_root [driven_net u_clock_root.u_mux_core.u_ao22 Y]
set divider_clock [[find_instance {u_clock_root.divider$*}] findITerm CLK]
$divider_clock connect $core_root
foreach side {hi lo} {
    [instance_pin u_clock_root.u_mux_$side.u_ao22 A1] connect [[instance_pin u_clock_root.u_gate_$side.u_and A] getNet]
}

# partitions: one driver at the root, then one halfway to each clock pin, just above the partition
set tap_pins [lmap k {0 1 2 3} {instance_pin u_tap$k clk_core}]
foreach pin $tap_pins {
    $pin connect $core_root
}
estimate_parasitics -placement
insert_buffer -buffer_cell $::clock_drive_cell -net [$core_root getName] -location $root_location \
    -load_pins [get_pins [lmap pin $tap_pins {pin_name $pin}]] -buffer_name clk_core_taps -net_name clk_core_taps
foreach pin $tap_pins {
    set box [$pin getBBox]
    set x [expr {([ord::dbu_to_microns [$box xCenter]] + [lindex $root_location 0]) / 2}]
    set y [expr {[ord::dbu_to_microns [$box yMax]] + 2.0}]
    insert_buffer -buffer_cell $::clock_drive_cell -net [[$pin getNet] getName] -location [list $x $y] \
        -load_pins [get_pins [pin_name $pin]] -buffer_name [[$pin getInst] getName]_clk_core \
        -net_name [[$pin getInst] getName]_clk_core
}
estimate_parasitics -placement

# tap clocks: one driver at the mux under the partition
foreach k {0 1 2 3} {
    set pin [instance_pin u_tap$k clk_tap]
    set mux_box [[find_instance u_clock_root.u_mux_tap$k.u_ao22] getBBox]
    set mux_location [list [ord::dbu_to_microns [$mux_box xMin]] [ord::dbu_to_microns [$mux_box yMin]]]
    insert_buffer -buffer_cell $::clock_drive_cell -net [[$pin getNet] getName] -location $mux_location \
        -load_pins [get_pins [pin_name $pin]] -buffer_name u_tap${k}_clk_tap_root -net_name u_tap${k}_clk_tap_root
}

# scan clock to the tap muxes, down the middle channel and along the strip under the partitions, a buffer every 60 um
set channel_x [expr {([ord::dbu_to_microns [[[find_instance u_tap1] getBBox] xMax]] + \
    [ord::dbu_to_microns [[[find_instance u_tap2] getBBox] xMin]]) / 2}]
set strip_y [expr {([ord::dbu_to_microns [[$block getCoreArea] yMin]] + \
    [ord::dbu_to_microns [[[find_instance u_tap0] getBBox] yMin]]) / 2}]
set channel_middle [expr {($strip_y + [lindex $root_location 1]) / 2}]
foreach k {0 1 2 3} {
    set load [instance_pin u_clock_root.u_mux_tap$k.u_ao22 B1]
    set mux_x [ord::dbu_to_microns [[[$load getInst] getBBox] xMin]]
    set stops [list [list $mux_x $strip_y]]
    set spans [expr {int(abs($channel_x - $mux_x) / 60.0)}]
    for {set index 1} {$index <= $spans} {incr index} {
        lappend stops [list [expr {$mux_x + ($channel_x - $mux_x) * $index / ($spans + 1)}] $strip_y]
    }
    lappend stops [list $channel_x $strip_y] [list $channel_x $channel_middle]
    foreach stop $stops {
        insert_buffer -buffer_cell $::clock_drive_cell -net [[$load getNet] getName] -load_pins [get_pins [pin_name $load]] \
            -location $stop -buffer_name clk_scan_tap$k -net_name clk_scan_tap$k
        set load [[[[$load getNet] getFirstOutput] getInst] findITerm A]
    }
}
estimate_parasitics -placement

# srams on the nearest leaf that clocks ungated registers
set leaves [tree_leaves $core_root]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    set leaf [nearest_leaf $leaves [$box xCenter] [$box yCenter]]
    $pin connect $leaf
    puts "[pin_name $pin] on [$leaf getName]"
}

# the forwarded clock's buffer moves out of the root cluster, to the clk_cfg leaf nearest its port
set cfg_root [driven_net u_clock_root.u_mux_cfg.u_ao22 Y]
set buffer [find_instance u_clock_root.u_buf_cfg_out.u_buf]
set port_box [[$block findBTerm clk_cfg_out] getBBox]
set leaf [nearest_leaf [tree_leaves $cfg_root] [$port_box xCenter] [$port_box yCenter]]
$buffer setDoNotTouch 0
[$buffer findITerm A] connect $leaf
foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
        $buffer setLocation {*}[[$iterm getInst] getLocation]
    }
}
$buffer setDoNotTouch 1
puts "[$buffer getName] on [$leaf getName]"

# leaves that the tree builder left long or shared with a branch
move_branch_sinks
split_wide_leaves 40.0

# subtrees below clock gates route at the default rule: the output packer's 32 gated subtrees overlap along one
# stretch of the north band, and with double spacing one row of it needed 214 tracks for 24 (run top-p6)
set relaxed 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pending [list [[$inst findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} continue
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr relaxed
        }
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [is_tree_cell $load] && ![string match ICG* [[$load getMaster] getName]]} {
                lappend pending [[$load findITerm Y] getNet]
            }
        }
    }
}
puts "$relaxed gated clock nets at the default rule"

# the top's chains keep the order of their stitching after placement: stitched again by clock leaf, in bands that run
# across the die, five scan links crossed a partition on a layer that it blocks and left 728 overflows on a trial
# global route (run top-p8)

# the new buffers and the moved gates
detailed_placement
check_placement -verbose
global_connect

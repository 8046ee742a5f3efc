source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] tree.tcl]

# the tree is routed on M4 to M7, so its wires are estimated as M5 and not at the platform's 51 ohm/um
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# the fences have placed their logic, but the tree's buffers join no group and the legalizer finds them no room
# inside a fence (DPL-0036), so the fences go before the tree
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# each tap clock's scan mux moves under its partition, between the clock port and the partition's clock pin; at the
# clock root it sent each tap clock from the south edge to the die's centre and back, 1,023 ps for tap 0 (run top-p6),
# and a fence of its own there made global placement diverge (GPL-0305)
foreach k {0 1 2 3} {
    set pin_box [[instance_pin u_tap$k clk_tap] getBBox]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    [find_instance u_clock_root.u_mux_tap$k.u_ao22] setLocation [$pin_box xCenter] [expr {[$pin_box yMin] - 4 * $row_height}]
}

# buffers that placement's repair put on the tap clocks go, since each tap clock now runs a few um from its port
# to its mux and on to the partition
set stale {}
foreach k {0 1 2 3} {
    foreach net [list [[$block findBTerm clk_tap$k] getNet] [driven_net u_clock_root.u_mux_tap$k.u_ao22 Y]] {
        while {$net ne ""} {
            set next ""
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                    lappend stale [$inst getName]
                    set next [[$inst findITerm Y] getNet]
                }
            }
            set net $next
        }
    }
}
puts "tap clock buffers removed: $stale"
if {[llength $stale]} {
    remove_buffers {*}$stale
}

# clock ports drive a buffer at the port
foreach port {clk_hi clk_lo clk_scan clk_tap0 clk_tap1 clk_tap2 clk_tap3} {
    set box [[$block findBTerm $port] getBBox]
    insert_buffer -buffer_cell $::clock_port_cell -net $port -buffer_name ${port}_port -net_name ${port}_port \
        -location [lmap value [list [$box xCenter] [$box yCenter]] {ord::dbu_to_microns $value}]
}

# each clock gate drives the root buffer of its own subtree, which took the x1 gate of synthesis 80 ps at SS
set gate_master [[ord::get_db] findMaster $::clock_gate_cell]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        $inst swapMaster $gate_master
    }
}

upsize_divider

# each clock gate stands at the centre of the registers that it clocks, so that its subtree starts among them; the
# output packer's gates sat together mid-band and their sixteen trunks crossed one row of the band (run top-p4)
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::clock_gate_cell} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} continue
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# enable flops of the glitch-free mux in the row above their AND cells; detailed placement legalizes them there
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach side {hi lo} {
    set gate [find_instance u_clock_root.u_gate_$side.u_and]
    set flop [find_instance "u_clock_root.enable_$side\$*"]
    lassign [$gate getLocation] x y
    $flop setLocation $x [expr {$y + $row_height}]
    puts "[$flop getName] beside [$gate getName]"
}

# pins kept out of the tree; clocked.tcl connects each of them again
# the forwarded clock's buffer is do-not-touch, which also forbids a change of its pins, so it is released meanwhile
foreach iterm [held_clock_pins] {
    puts "held from the tree: [pin_name $iterm] on [[$iterm getNet] getName]"
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $inst setDoNotTouch $kept
}


source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] tree.tcl]

# port budgets count from the mean arrival at the registers, which exists only now
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

# insertion targets from the ports at the slow corner, in ps
set core_target 600.0
set cfg_target 715.0
set tap_target 600.0

# partition latency from its view, earliest and latest register
set view $::env(TAP_VIEWS)/dms_tap_slow.lib
set core_inside [mean [view_clock_latency $view clk_core]]
set tap_inside [mean [view_clock_latency $view clk_tap]]
puts "partition view $view: clk_core [join [view_clock_latency $view clk_core] { to }] ps,\
    clk_tap [join [view_clock_latency $view clk_tap] { to }] ps inside"

# the tree's own loads on the clk_core root, apart from the divider and the partition drivers
set root_box [[find_instance u_clock_root.u_mux_core.u_ao22] getBBox]
set root_location [list [ord::dbu_to_microns [$root_box xMin]] [ord::dbu_to_microns [$root_box yMin]]]
set core_root [driven_net u_clock_root.u_mux_core.u_ao22 Y]
set divider_clock [[find_instance {u_clock_root.divider$*}] findITerm CLK]
set tap_pins [lmap k {0 1 2 3} {instance_pin u_tap$k clk_core}]
set tree_loads {}
set top_pins {}
foreach iterm [$core_root getITerms] {
    if {![$iterm isInputSignal] || $iterm eq $divider_clock} continue
    set sinks {}
    foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
            set sinks [tree_sinks [$output getNet]]
        }
    }
    if {[lindex $sinks 0] in $tap_pins} continue
    lappend tree_loads $iterm
    lappend top_pins {*}$sinks
}

# clk_core: the tree's registers to the target, then each partition's registers centred on them
set arrivals [lmap pin $top_pins {late_arrival $pin clk_core}]
puts [format "clk_core tree: %d registers, %.1f ps mean" [llength $arrivals] [mean $arrivals]]
set shift [expr {$core_target - [mean $arrivals]}]
if {$shift > 20.0} {
    pad_clock $tree_loads $root_location [lindex $top_pins 0] clk_core $shift clk_core_root
}

# a tree that came out later than its target moves the partitions and clk_cfg along, to keep the skew between them
set core_centre [expr {max($core_target, [mean [lmap pin $top_pins {late_arrival $pin clk_core}]])}]
set cfg_target [expr {$cfg_target + $core_centre - $core_target}]
puts [format "clk_core centred at %.1f ps, clk_cfg aimed at %.1f ps" $core_centre $cfg_target]
foreach pin $tap_pins {
    set shift [expr {$core_centre - [late_arrival $pin clk_core] - $core_inside}]
    if {$shift > 20.0} {
        set box [$pin getBBox]
        set location [list [ord::dbu_to_microns [$box xCenter]] [expr {[ord::dbu_to_microns [$box yMax]] + 1.0}]]
        pad_clock [list $pin] $location $pin clk_core $shift [[$pin getInst] getName]_clk_core_pad
    }
}

# clk_cfg to its target
set cfg_root [driven_net u_clock_root.u_mux_cfg.u_ao22 Y]
set cfg_pins [tree_sinks $cfg_root]
set shift [expr {$cfg_target - [mean [lmap pin $cfg_pins {late_arrival $pin clk_cfg}]]}]
set loads {}
foreach iterm [$cfg_root getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}
if {$shift > 20.0} {
    pad_clock $loads $root_location [lindex $cfg_pins 0] clk_cfg $shift clk_cfg_root
}

# the forwarded clock leaves from the clk_cfg leaf whose arrival is nearest the mean of the AXI4-Lite port registers,
# so that the port budgets, which count from clk_cfg_out, see the registers neither early nor late; the nearest leaf
# to the port, taken before, was early and gave the inputs 360 to 420 ps of hold to repair (run top-p3)
set port_registers {}
foreach inst [$block getInsts] {
    if {[is_register $inst] && [regexp {^u_regs\.(s_axil_|write_|address_held|data_held|irq)} [$inst getName]]} {
        lappend port_registers [$inst findITerm CLK]
    }
}
if {![llength $port_registers]} {
    utl::error FLW 917 "no AXI4-Lite port register found"
}
set port_mean [mean [lmap pin $port_registers {late_arrival $pin clk_cfg}]]
# only a leaf that passes no clock gate may carry the forwarded clock
set ungated [tree_leaves $cfg_root]
set best ""
foreach pin $cfg_pins {
    if {![dict exists $ungated [[$pin getNet] getName]]} continue
    set distance [expr {abs([late_arrival $pin clk_cfg] - $port_mean)}]
    if {$best eq "" || $distance < $best_distance} {
        set best $pin
        set best_distance $distance
    }
}
set leaf [$best getNet]
set buffer [find_instance u_clock_root.u_buf_cfg_out.u_buf]
set port_box [[$block findBTerm clk_cfg_out] getBBox]
$buffer setDoNotTouch 0
[$buffer findITerm A] connect $leaf
lassign [[$best getInst] getLocation] x y
$buffer setLocation [expr {($x + [$port_box xCenter]) / 2}] [expr {($y + [$port_box yCenter]) / 2}]
$buffer setDoNotTouch 1
estimate_parasitics -placement
puts [format "%s on %s: port registers %.1f ps mean, the leaf %.1f ps" [$buffer getName] [$leaf getName] \
    $port_mean [late_arrival $best clk_cfg]]

# tap clocks: each partition's registers to the target, the delay ahead of the mux's clock input, so that the
# scan clock, which reaches the mux late from the root, is not delayed further
foreach k {0 1 2 3} {
    set pin [instance_pin u_tap$k clk_tap]
    set shift [expr {$tap_target - [late_arrival $pin clk_tap$k] - $tap_inside}]
    if {$shift > 20.0} {
        set mux_input [instance_pin u_clock_root.u_mux_tap$k.u_ao22 A1]
        set box [[$mux_input getInst] getBBox]
        set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
        pad_clock [list $mux_input] $location $pin clk_tap$k $shift u_tap${k}_clk_tap
    }
}

# leaf work that the first routed top left to its ECO stage (run top-p7), done here so that the new nets are placed,
# repaired on a trial global route and routed with the rest: the stream port's gate at the leaves of its subtree,
# each leaf gate behind a clock buffer of its own, each sram behind a copy of its leaf's buffer, far leaf buffers at
# their registers, early gated branches delayed to their module's plain registers, and early stream port registers
# behind a delay buffer
gate_at_leaves u_out_packer.u_port_gate.u_icg ICGx5_ASAP7_75t_SL
estimate_parasitics -placement
drive_leaf_gates u_out_packer.u_port_gate.u_icg_leaf*
drive_sram_clocks
move_far_leaf_drivers 40.0
estimate_parasitics -placement
balance_gated_branches clk_core u_clock_root.u_mux_core.u_ao22 25.0
balance_gated_branches clk_cfg u_clock_root.u_mux_cfg.u_ao22 25.0
align_port_registers clk_core 35.0
estimate_parasitics -placement

# where each tree ends at the slow corner
proc report_spread {label arrivals} {
    puts [format "%s: %d pins, %.1f ps mean (%.1f to %.1f)" $label [llength $arrivals] [mean $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
report_spread "clk_core top registers" [lmap pin $top_pins {late_arrival $pin clk_core}]
foreach pin $tap_pins {
    puts [format "%s clk_core registers about %.1f ps" [[$pin getInst] getName] [expr {[late_arrival $pin clk_core] + $core_inside}]]
}
report_spread "clk_cfg registers" [lmap pin $cfg_pins {late_arrival $pin clk_cfg}]
foreach k {0 1 2 3} {
    set arrival [late_arrival [instance_pin u_tap$k clk_tap] clk_tap$k]
    puts [format "u_tap%d clk_tap registers about %.1f ps" $k [expr {$arrival + $tap_inside}]]
}
foreach side {hi lo} {
    set gate [late_arrival [instance_pin u_clock_root.u_gate_$side.u_and A] clk_$side]
    set flop [late_arrival [[find_instance "u_clock_root.enable_$side\$*"] findITerm CLK] clk_$side]
    puts [format "enable_%s clock %.1f ps, its AND cell %.1f ps" $side $flop $gate]
}

puts [clock_tree_summary]

# setup at the slow corner, hold at the fast one with the margin of the configuration
# (TOP_REPAIR_AFTER_TREE: 1 repairs both, setup only setup; hold is then repaired mode by mode on the routed layout)
if {$::env(TOP_REPAIR_AFTER_TREE) eq "setup"} {
    repair_timing_helper -setup
} elseif {$::env(TOP_REPAIR_AFTER_TREE)} {
    repair_timing_helper
}
# the hold buffers crowd the middle channel, and the legalizer needs the placement's reach to place them
detailed_placement -max_displacement {200 100}
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min

# over the partitions only M7 is free, so nets that cross the south half detour along the strips above and below the
# partitions, and their global routes are far longer than placement's estimate (a seam store's scan enable reached
# 2.46 ns of slew once routed, run top-p6); slew and capacitance are repaired again on a trial global route,
# and hold waits for the routed layout, one corner a session. The repairs come before the flow's own pin access and
# global route, because the router crashed on the access points of cells that changed after them (run top-p7).
# the routing resources of every later global route, the flow's own after this script among them
source [file join [file dirname [info script]] layers.tcl]
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
report_worst_slack -max
report_tns

# the incremental route serves only the repair's parasitics, and the flow routes the whole design again after this
# script: with the seam stores spread down their channels, an incremental route ended with overflow (GRT-0116) where
# the flow's own route of the same design then converged (run top-p11), so it may end congested
global_route -start_incremental
repair_design -verbose
detailed_placement -max_displacement {200 100}
global_route -end_incremental -allow_congestion

# setup is not repaired on this route: in incremental mode that repair stopped OpenROAD's global router with GRT-0229
# (a vertical edge's usage of 65535, an underflow, run top-p18). The repair steps after the flow's route repair setup on
# that route's parasitics instead (flow/dms_top/grt_repair.tcl, step high_setup_gr)
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
puts [cell_mix]

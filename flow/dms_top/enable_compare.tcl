set project [file normalize [file join [file dirname [info script]] .. ..]]
source $project/flow/lib/eco.tcl
source [file join [file dirname [info script]] tree.tcl]

proc fail {message} {
    puts "FAIL enable_compare: $message"
    exit 1
}

foreach name {COMPARE_ODB TAP_LIB COMPARE_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach path [list $::env(COMPARE_ODB) $::env(TAP_LIB)] {
    if {![file readable $path]} {
        fail "no file $path"
    }
}
set report_dir $::env(COMPARE_DIR)
file mkdir $report_dir

# slow corner only
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow
foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty -corner slow $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib.gz
    }
    read_liberty -corner slow [unconditional_gate_library $library_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        [file join $report_dir liberty]]
}
read_liberty -corner slow $library_dir/fakeram_256x64.lib
read_liberty -corner slow $::env(TAP_LIB)
read_db $::env(COMPARE_ODB)
set block [ord::get_db_block]

proc output_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# registers below a net, through the buffers that repair put on gated leaves
proc registers_below {net} {
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {[is_register $inst]} {
            lappend registers $inst
        } elseif {[is_tree_cell $inst] && $output ne "NULL" && [$output getNet] eq "NULL"} {
            # the tree builder's dummy loads drive nothing
            continue
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            lappend registers {*}[registers_below [[$inst findITerm Y] getNet]]
        } else {
            fail "[$inst getName] on the gated clock [$net getName] is neither a register nor a buffer"
        }
    }
    return $registers
}

# leaf gates and their registers
set gates {}
foreach inst [$block getInsts] {
    if {[string match u_out_packer.u_port_gate.u_icg_leaf* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
if {![llength $gates]} {
    fail "no leaf clock gate u_out_packer.u_port_gate.u_icg_leaf* in $::env(COMPARE_ODB)"
}
set gates [lmap name [lsort -dictionary [lmap gate $gates {$gate getName}]] {$block findInst $name}]
set gated {}
foreach gate $gates {
    set registers [registers_below [[$gate findITerm GCLK] getNet]]
    if {![llength $registers]} {
        fail "[$gate getName] clocks no register"
    }
    foreach register $registers {
        foreach pin {D QN SI SE} {
            if {[$register findITerm $pin] eq "NULL" || [[$register findITerm $pin] getNet] eq "NULL"} {
                fail "[$register getName] has no connected $pin pin"
            }
        }
    }
    dict set gated [$gate getName] $registers
}
set gated_count [llength [concat {*}[dict values $gated]]]
puts [format "%d leaf gates clock %d registers" [llength $gates] $gated_count]

set guided 0
foreach gate $gates {
    incr guided [llength [[[$gate findITerm ENA] getNet] getGuides]]
}
if {$guided == 0} {
    fail "the leaf gates' enable nets have no global route in $::env(COMPARE_ODB)"
}

# high mode at SS on global route parasitics
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -global_routing
set ::env(SIGNOFF_MODE) high
set ::clock_tree_built 1
source $project/constraints/dms_top.sdc
source $project/constraints/dms_top_functional.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
foreach key [array names ::clock_arrival::chosen clk_core,*] {
    puts "clk_core port budgets count from [lindex [split $key ,] 1]"
}

# port registers as the balancing step finds them
set port_registers [stream_port_registers]
if {[llength $port_registers] < $gated_count} {
    fail "[llength $port_registers] port registers found, fewer than the $gated_count gated ones"
}

# pins by their exact names, since register names hold escaped brackets
proc timing_pin {pin_name} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
        fail "no pin $pin_name"
    }
    return $pin
}

proc slack_of {pin_name} {
    set slack [get_property [timing_pin $pin_name] slack_max]
    if {$slack eq "" || abs($slack) > 1e6} {
        fail "$pin_name is not timed"
    }
    return $slack
}

proc worst_slack_at {pin_names} {
    set worst ""
    foreach name $pin_names {
        set slack [slack_of $name]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $name]
        }
    }
    return $worst
}

# one path report to a file and the log; a path that is not found fails
proc path_report {file args} {
    if {![llength [find_timing_paths -path_delay max {*}$args]]} {
        fail "no path for report_checks $args"
    }
    set command [list report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 {*}$args]
    {*}$command > $file
    set stream [open $file]
    set text [read $stream]
    close $stream
    if {![string match "*slack*" $text]} {
        fail "empty path report in $file"
    }
    puts $text
}

# clock arrival at the port registers against 5% of the period
proc clock_spread {label} {
    set ranked [lsort -real -index 0 [lmap inst $::port_registers {
        list [late_arrival [$inst findITerm CLK] clk_core] [$inst getName]
    }]]
    set arrivals [lmap entry $ranked {lindex $entry 0}]
    set average [mean $arrivals]
    lassign [lindex $ranked 0] low earliest
    lassign [lindex $ranked end] high latest
    set deviation [expr {max($high - $average, $average - $low)}]
    puts [format "%s: %d port registers, clock %.1f to %.1f ps, mean %.1f, range %.1f, largest deviation %.1f ps (limit 50)" \
        $label [llength $arrivals] $low $high $average [expr {$high - $low}] $deviation]
    puts "  earliest $earliest, latest $latest"
    return [list $average [expr {$high - $low}] $deviation]
}

proc data_pins {} {
    set pins {}
    dict for {gate registers} $::gated {
        foreach register $registers {
            lappend pins [pin_name [$register findITerm D]]
        }
    }
    return $pins
}

proc cell_area {} {
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        }
    }
    return [expr {$area / 1e6}]
}

# worst enable and register slack of one form, with its path reports, clock spread, cell count and area
proc report_form {label tag noun enable_pins} {
    set enable [worst_slack_at $enable_pins]
    set data [worst_slack_at [data_pins]]
    puts [format "%s: worst %s slack %.1f ps at %s" $label $noun {*}$enable]
    puts [format "%s: worst port register slack %.1f ps at %s" $label {*}$data]
    path_report $::report_dir/${tag}_tready.rpt -from [get_ports m_axis_tready] -through [timing_pin [lindex $enable 1]]
    path_report $::report_dir/${tag}_register.rpt -to [timing_pin [lindex $data 1]]
    set spread [clock_spread $label]
    set cells [llength [[ord::get_db_block] getInsts]]
    set area [cell_area]
    report_worst_slack -max
    return [list $enable $data $spread $cells $area]
}

# leaf gates as built
puts "leaf gates: enable slack at each gate"
set enable_pins {}
foreach gate $gates {
    set pin [$gate getName]/ENA
    lappend enable_pins $pin
    puts [format "  %s %.1f ps" $pin [slack_of $pin]]
}
lassign [report_form "leaf gates" leaf_gates enable $enable_pins] gate_enable gate_data gate_spread gate_cells gate_area

# enable muxes: each gate becomes a buffer of its clock driver's master, and each register's D takes
# AO22(enable, data, inverted enable, held value). The register has only QN, so the held value comes from an inverter
# on QN, and the inverted enable from one inverter beside each enable buffer, so that the enable passes one cell
# after its buffer.
set held_cell INVx1_ASAP7_75t_SL
if {[info exists ::env(COMPARE_HELD_CELL)]} {
    set held_cell $::env(COMPARE_HELD_CELL)
}
set select_cell AO22x1_ASAP7_75t_SL
set enable_buffer_cell BUFx4f_ASAP7_75t_SL
set enable_inverter_cell INVx3_ASAP7_75t_SL
foreach master [list $held_cell $select_cell $enable_buffer_cell $enable_inverter_cell] {
    if {[[ord::get_db] findMaster $master] eq "NULL"} {
        fail "no master $master"
    }
}

# the enable source: the first driver behind the gates' enable nets that is not a buffer
proc enable_source {net} {
    while {1} {
        set driver [output_iterm $net]
        if {$driver eq "NULL"} {
            fail "[$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
}
set source_nets [lsort -unique [lmap gate $gates {[enable_source [[$gate findITerm ENA] getNet]] getName}]]
if {[llength $source_nets] != 1} {
    fail "the leaf gates' enables come from [llength $source_nets] sources: $source_nets"
}
set source_net [lindex $source_nets 0]
set source_driver [[output_iterm [$block findNet $source_net]] getInst]
puts "enable source $source_net, driven by [$source_driver getName] ([[$source_driver getMaster] getName])"

set_routing_layers -signal M2-M7
set_routing_layers -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

proc add_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc add_net {inst name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    [$inst findITerm Y] connect $net
    return $net
}

# leaf buffers in the gates' places, and one enable buffer in each, on the gate's enable net
set index 0
set gate_enables {}
foreach gate $gates {
    set clock_net [[$gate findITerm CLK] getNet]
    set gated_net [[$gate findITerm GCLK] getNet]
    set clock_driver [[output_iterm $clock_net] getInst]
    set enable_net [[$gate findITerm ENA] getNet]
    lassign [$gate getLocation] x y
    odb::dbInst_destroy $gate
    set leaf [odb::dbInst_create $block [$clock_driver getMaster] u_out_packer.port_leaf$index]
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    [$leaf findITerm A] connect $clock_net
    [$leaf findITerm Y] connect $gated_net
    set trunk [add_cell $enable_buffer_cell u_out_packer.port_trunk$index $x $y]
    [$trunk findITerm A] connect $enable_net
    lappend gate_enables [list $x $y [add_net $trunk u_out_packer.port_trunk$index]]
    incr index
}

# enable buffers by location: registers in order along the band, at most 16 to a cluster within 30 um, and each
# cluster's buffer and inverter at its centre, driven from the nearest former gate. A buffer for each gate's registers
# is not enough: on run top-p8 one gate's registers lay far apart behind repair buffers on its leaf, and their enable
# net took 83 fF and about 200 ps. Clusters hung straight on the gates' enable nets loaded their buffer with 52 fF
# along the band, and the enable left the cluster inverters 137 ps after that buffer.
set registers [lsort -integer -index 1 [lmap register [concat {*}[dict values $gated]] {
    list $register {*}[$register getLocation]
}]]
set clusters {}
set cluster {}
foreach entry $registers {
    lassign $entry register x y
    if {[llength $cluster]} {
        lassign [lindex $cluster 0] first first_x first_y
        if {[llength $cluster] >= 16 || abs($x - $first_x) + abs($y - $first_y) > 30000} {
            lappend clusters $cluster
            set cluster {}
        }
    }
    lappend cluster $entry
}
lappend clusters $cluster

set register_index 0
set wiring {}
set select_pins {}
set cluster_index 0
foreach cluster $clusters {
    set cx [expr {[tcl::mathop::+ {*}[lmap entry $cluster {lindex $entry 1}]] / [llength $cluster]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap entry $cluster {lindex $entry 2}]] / [llength $cluster]}]
    set enable_net [lindex [lsort -integer -index 0 [lmap entry $gate_enables {
        lassign $entry x y net
        list [expr {abs($x - $cx) + abs($y - $cy)}] $net
    }]] 0 1]
    set buffer [add_cell $enable_buffer_cell u_out_packer.port_enable$cluster_index $cx $cy]
    [$buffer findITerm A] connect $enable_net
    set enable [add_net $buffer u_out_packer.port_enable$cluster_index]
    set inverter [add_cell $enable_inverter_cell u_out_packer.port_enable_n$cluster_index $cx $cy]
    [$inverter findITerm A] connect $enable_net
    set enable_n [add_net $inverter u_out_packer.port_enable_n$cluster_index]

    foreach entry $cluster {
        lassign $entry register rx ry
        set scan_clock [lmap pin {SI SE CLK} {[[$register findITerm $pin] getNet] getName}]
        set data_pin [$register findITerm D]
        set data_net [$data_pin getNet]
        set inverted_net [[$register findITerm QN] getNet]

        set held [add_cell $held_cell u_out_packer.port_held$register_index $rx $ry]
        [$held findITerm A] connect $inverted_net
        set held_net [add_net $held u_out_packer.port_held$register_index]

        set select [add_cell $select_cell u_out_packer.port_select$register_index $rx $ry]
        [$select findITerm A1] connect $enable
        [$select findITerm A2] connect $data_net
        [$select findITerm B1] connect $enable_n
        [$select findITerm B2] connect $held_net
        set next_net [add_net $select u_out_packer.port_next$register_index]
        $data_pin disconnect
        $data_pin connect $next_net

        dict lappend select_pins $cluster_index [pin_name [$select findITerm A1]] [pin_name [$select findITerm B1]]
        lappend wiring [list $register [$data_net getName] [$inverted_net getName] $scan_clock]
        incr register_index
    }
    incr cluster_index
}
puts "enable muxes: $register_index registers in $cluster_index clusters"
global_connect

# equivalence: every register's D, evaluated through the netlist from the enable source, its old data and its QN,
# must be the data with the enable high and the held value (not QN) with it low, and its scan and clock pins unchanged
proc net_value {net values depth} {
    if {[dict exists $values [$net getName]]} {
        return [dict get $values [$net getName]]
    }
    set driver [output_iterm $net]
    if {$driver eq "NULL" || $depth > 8} {
        fail "the cone of [$net getName] does not close on the enable source, the data and QN"
    }
    set inst [$driver getInst]
    set port [lindex [get_lib_pins -quiet */[[$inst getMaster] getName]/[[$driver getMTerm] getName]] 0]
    set function [expr {$port eq "" ? "" : [$port function]}]
    if {$function eq ""} {
        fail "[$inst getName] ([[$inst getMaster] getName]) has no logic function on [$net getName]'s cone"
    }
    set inputs {}
    foreach name [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]] {
        dict set inputs $name [net_value [[$inst findITerm $name] getNet] $values [expr {$depth + 1}]]
    }
    set expression [string map {* && + || & && | ||} $function]
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $expression {[dict get $inputs &]} expression
    return [expr {[expr [subst $expression]] ? 1 : 0}]
}

foreach entry $wiring {
    lassign $entry register data_net inverted_net scan_clock
    set now [lmap pin {SI SE CLK} {[[$register findITerm $pin] getNet] getName}]
    if {$now ne $scan_clock} {
        fail "[$register getName]: scan or clock nets changed from $scan_clock to $now"
    }
    foreach enable {0 1} {
        foreach data {0 1} {
            foreach held {0 1} {
                set values [dict create $source_net $enable $data_net $data $inverted_net [expr {!$held}]]
                set next [net_value [[$register findITerm D] getNet] $values 0]
                set expected [expr {$enable ? $data : $held}]
                if {$next != $expected} {
                    fail "[$register getName]: enable $enable, data $data, held $held gives D $next, not $expected"
                }
            }
        }
    }
}
puts "equivalence: $register_index registers load their data with the enable high and hold with it low"

detailed_placement -max_displacement {200 100}
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing

# enable muxes
dict for {group pins} $select_pins {
    puts [format "  u_out_packer.port_enable%d: %d registers, worst select slack %.1f ps" $group [expr {[llength $pins] / 2}] \
        [lindex [worst_slack_at $pins] 0]]
}
lassign [report_form "enable muxes" enable_muxes select [concat {*}[dict values $select_pins]]] \
    mux_select mux_data mux_spread mux_cells mux_area

puts "compare: figure | leaf gates | enable muxes"
puts [format "compare: worst enable slack (gate ENA, mux select) | %.1f ps | %.1f ps" [lindex $gate_enable 0] [lindex $mux_select 0]]
puts [format "compare: worst port register slack at D | %.1f ps | %.1f ps" [lindex $gate_data 0] [lindex $mux_data 0]]
puts [format "compare: cells added | 0 | %d (%.2f um2)" [expr {$mux_cells - $gate_cells}] [expr {$mux_area - $gate_area}]]
puts [format "compare: port register clock range | %.1f ps | %.1f ps" [lindex $gate_spread 1] [lindex $mux_spread 1]]
puts [format "compare: largest deviation from the mean (limit 50 ps) | %.1f ps | %.1f ps" [lindex $gate_spread 2] [lindex $mux_spread 2]]
puts "enable_compare: done"

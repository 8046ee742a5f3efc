set check flat_sta
source [file join [file dirname [info script]] timing_setup.tcl]
need_env {MODE CORNER TOP_NETLIST TAP_NETLIST}
set mode $::env(MODE)
set corner $::env(CORNER)
set check "flat_sta $mode $corner"
if {$mode ni {high low shift} || $corner ni {SS FF}} {
    fail "unknown mode or corner"
}

# both levels' netlists, the partition as four hierarchical copies
read_corner_libraries $corner
foreach netlist [list $::env(TOP_NETLIST) $::env(TAP_NETLIST)] {
    need_file $netlist
    read_verilog $netlist
}
link_design dms_top
set copies [lsort [get_cells -filter "ref_name == dms_tap" u_tap*]]
if {[llength $copies] != 4} {
    fail "[llength $copies] copies of dms_tap in dms_top, expected 4"
}

proc read_flat_parasitics {} {
    if {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE)} {
        return
    }
    need_env {TOP_SPEF TAP_SPEF}
    read_spef_file $::env(TOP_SPEF)
    foreach copy $::copies {
        read_spef_file $::env(TAP_SPEF) [get_full_name $copy]
    }
}

if {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE)} {
    puts "note: no parasitics, wires are ideal"
}
read_flat_parasitics
read_mode_constraints [file join $project constraints dms_top.sdc] $mode

# the partitions' own bounds on their FIFO crossings, which the top's constraints do not carry, because no path of
# the top's own joins a tap clock and clk_core
if {$mode ne "shift"} {
    set core_period [get_property [get_clocks clk_core] period]
    foreach k {0 1 2 3} {
        set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_tap$k] -to [get_clocks clk_core]
        set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_tap$k]
        set_false_path -hold -from [get_clocks clk_tap$k] -to [get_clocks clk_core]
        set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tap$k]
    }
}
read_flat_parasitics

# worst paths of each kind into a report beside the log
set report_dir [file join $project build checks flat]
if {[info exists ::env(REPORT_DIR)] && $::env(REPORT_DIR) ne ""} {
    set report_dir $::env(REPORT_DIR)
}
set report [file join $report_dir "${mode}_$corner.rpt"]
file mkdir [file dirname $report]
file delete $report
set failures {}
foreach {delay kind} {max setup min hold} {
    report_checks -path_delay $delay -group_path_count 5 -format end >> $report
    report_checks -path_delay $delay -fields {slew cap} -digits 1 >> $report
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        lappend failures "no $kind path found"
        continue
    }
    # the next find_timing_paths frees these path ends, so the worst one is read before it
    set worst [lindex $ends 0]
    set slack [get_property $worst slack]
    set endpoint [get_full_name [get_property $worst endpoint]]
    unset ends worst
    set negative [llength [find_timing_paths -path_delay $delay -slack_max -0.001 -group_path_count 100000 -endpoint_path_count 1]]
    puts [format "%s: worst slack %.1f ps to %s, %d endpoints below zero" $kind $slack $endpoint $negative]
    if {$slack < 0} {
        lappend failures [format "%s slack %.1f ps at %s, %d endpoints below zero" $kind $slack $endpoint $negative]
    }
}

puts "paths in $report"
if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $check: $failure"
    }
    exit 1
}
puts "PASS $check"

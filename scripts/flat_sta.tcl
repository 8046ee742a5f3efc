set check flat_sta
source [file join [file dirname [info script]] timing_setup.tcl]
need_env {MODE CORNER TOP_NETLIST TAP_NETLIST}
set mode $::env(MODE)
set corner $::env(CORNER)
set check "flat_sta $mode $corner"
if {$mode ni {high low shift} || $corner ni {SS FF}} {
    fail "unknown mode or corner"
}

if {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE)} {
    puts "note: no parasitics, wires are ideal"
    read_flat_design $mode $corner $::env(TOP_NETLIST) $::env(TAP_NETLIST) {} {}
} else {
    need_env {TOP_SPEF TAP_SPEF}
    read_flat_design $mode $corner $::env(TOP_NETLIST) $::env(TAP_NETLIST) $::env(TOP_SPEF) $::env(TAP_SPEF)
}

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

set check mux_enable_sta
source [file join [file dirname [info script]] timing_setup.tcl]
need_env {MODE CORNER ODB TAP_LIB}
set mode $::env(MODE)
set corner $::env(CORNER)
set check "mux_enable_sta $mode $corner"
if {$mode ni {high low} || $corner ni {SS FF}} {
    fail "unknown mode or corner"
}

read_corner_libraries $corner
need_file $::env(TAP_LIB)
read_liberty $::env(TAP_LIB)
need_file $::env(ODB)
read_db $::env(ODB)
read_parasitics

# the enable must not change while the gate's clock input is high
set gates {u_clock_root.u_gate_hi.u_and u_clock_root.u_gate_lo.u_and}
foreach gate $gates {
    if {![llength [get_cells -quiet $gate]]} {
        fail "no cell $gate"
    }
}
set_clock_gating_check -setup 0 -hold 0 [get_cells $gates]

# the mode's constraints without the case analysis on the inner enables, so that both gates are timed
set enable_pins [lmap gate $gates {string cat $gate /B}]
read_mode_constraints [file join $project constraints dms_top.sdc] $mode $enable_pins
read_parasitics
foreach pin $enable_pins {
    if {$pin ni $::skipped_cases} {
        fail "the constraints hold no case analysis on $pin to leave out"
    }
}

set failures {}
foreach pin $enable_pins {
    foreach {delay check_name} {max setup min hold} {
        set ends [find_timing_paths -to [get_pins $pin] -path_delay $delay -group_path_count 100 -endpoint_path_count 10]
        if {![llength $ends]} {
            lappend failures "no gating $check_name check at $pin"
            continue
        }
        foreach end $ends {
            set slack [get_property $end slack]
            set start [get_full_name [get_property $end startpoint]]
            set clock [get_property [get_property $end endpoint_clock] full_name]
            puts [format "%s %s from %s, clock %s: slack %.1f ps" $pin $check_name $start $clock $slack]
            if {$slack < 0} {
                lappend failures [format "%s %s slack %.1f ps from %s" $pin $check_name $slack $start]
            }
        }
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $check: $failure"
    }
    exit 1
}
puts "PASS $check"

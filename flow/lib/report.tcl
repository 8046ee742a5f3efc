# cell count, area and share of each threshold flavour (ASAP7 name suffix _L, _R, _SL), taps left out
proc cell_mix {} {
    set counts [dict create L 0 R 0 SL 0]
    set area 0.0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
            continue
        }
        incr cells
        set area [expr {$area + [master_area $master]}]
        if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
            dict incr counts $flavour
        }
    }
    set core [[ord::get_db_block] getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set lines [list [format "cells %d, cell area %.1f um2, core %.1f um2, utilization %.1f%%" \
        $cells $area $core_area [expr {100 * $area / $core_area}]]]
    dict for {flavour count} $counts {
        lappend lines [format "  %-3s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / max(1, $cells)}]]
    }
    return [join $lines \n]
}

proc write_block_report {file path_count} {
    set stream [open $file w]
    puts $stream [cell_mix]
    close $stream
    report_worst_slack -max >> $file
    report_tns >> $file
    report_worst_slack -min >> $file
    report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 -format end >> $file
    report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $file
}

# insertion delay and skew of each clock over its registers at every corner, from the active edge's mean arrival
proc clock_tree_summary {} {
    if {[info commands ::clock_arrival::measure] eq ""} {
        source /opt/signoff/sdc.tcl
    }
    set lines {}
    foreach clock [all_clocks] {
        lassign [::clock_arrival::measure [get_property $clock name]] name pins means
        set times [dict create]
        dict for {pin corners} $pins {
            dict for {corner time} $corners {
                dict lappend times $corner [sta::time_sta_ui $time]
            }
        }
        dict for {corner values} $times {
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            lappend lines [format "clock %s at %s: %d registers, insertion %.1f ps mean (%.1f to %.1f), skew %.1f ps" \
                $name $corner [llength $values] $mean $low $high [expr {$high - $low}]]
        }
    }

    # worst slew on a register or clock gate clock pin, over the loaded corners
    set worst 0.0
    set worst_pin ""
    set clock_pins [all_registers -clock_pins]
    foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
        lappend clock_pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    }
    foreach pin $clock_pins {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    lappend lines [format "worst clock pin slew %.1f ps at %s" $worst $worst_pin]
    return [join $lines \n]
}

# the flow's final report reads the parasitics into one corner only, so each corner reads them again
proc write_final_report {file} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
    }
    write_block_report $file 20
    set stream [open $file a]
    puts $stream [clock_tree_summary]
    close $stream
    puts [clock_tree_summary]
    report_worst_slack -max
    report_tns
    report_worst_slack -min
}

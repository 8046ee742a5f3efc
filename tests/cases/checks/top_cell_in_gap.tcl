# bad input for scripts/floorplan_targets.tcl: one register moved into the gap between the SRAM groups of taps 0 and 1
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {[string match u_sram_0_* [$inst getName]] || [string match u_sram_1_* [$inst getName]]} {
        lappend srams $inst
    }
}
set right_of_tap0 0
set left_of_tap1 ""
foreach inst $srams {
    set box [$inst getBBox]
    if {[string match u_sram_0_* [$inst getName]]} {
        set right_of_tap0 [expr {max($right_of_tap0, [$box xMax])}]
    } elseif {$left_of_tap1 eq "" || [$box xMin] < $left_of_tap1} {
        set left_of_tap1 [$box xMin]
        set y [$box yMin]
    }
}
set moved [lindex [$block getInsts] 0]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
        set moved $inst
        break
    }
}
$moved setLocation [expr {($right_of_tap0 + $left_of_tap1) / 2}] [expr {$y + 2000}]
puts "moved [$moved getName] into the gap"
write_db $::env(BAD_ODB)

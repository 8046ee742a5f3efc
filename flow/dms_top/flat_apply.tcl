# The swaps that one flat step (flow/dms_top/flat_step.tcl) recorded, made in the layout: each instance takes the
# step's new master, which has the same outline and pins in another flavor, so no wire changes.
#
# Environment: FLAT_STEP, FLAT_IN, FLAT_OUT (databases), FLAT_RECORD (the stage's record of swaps).

set step flat_$::env(FLAT_STEP)
read_db $::env(FLAT_IN)
set block [ord::get_db_block]
set stream [open $::env(FLAT_RECORD)]
set count 0
while {[gets $stream line] >= 0} {
    if {[string match #* $line]} continue
    if {[llength $line] != 5} {
        utl::error FLW 950 "$::env(FLAT_RECORD): unparsed line: $line"
    }
    lassign $line done_step name from to direction
    if {$done_step ne $step} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 951 "$step: no instance $name in the layout"
    }
    set master [$inst getMaster]
    if {[$master getName] ne $from} {
        utl::error FLW 952 "$step: $name is [$master getName] in the layout, the record says $from"
    }
    set new [[ord::get_db] findMaster $to]
    if {$new eq "NULL"} {
        utl::error FLW 953 "$step: no master $to"
    }
    if {[$new getWidth] != [$master getWidth] || [$new getHeight] != [$master getHeight]} {
        utl::error FLW 954 "$step: $to and $from differ in outline"
    }
    if {![$inst swapMaster $new]} {
        utl::error FLW 955 "$step: $name could not take $to"
    }
    incr count
}
close $stream
puts "flat_apply $step: $count swaps made in the layout"
write_db $::env(FLAT_OUT)

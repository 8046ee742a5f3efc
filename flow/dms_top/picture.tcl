# OpenROAD's own save_image writes nothing on a machine without a display, so the shapes go to a list for picture.py
read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set stream [open $::env(IMAGE_SHAPES) w]

set die [$block getDieArea]
puts $stream "die 0 [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        puts $stream "region [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set kind [expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : "cell"}]
    set name [lindex [split [$inst getName] .] 0]
    puts $stream "$kind $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $stream

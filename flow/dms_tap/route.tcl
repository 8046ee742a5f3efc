# gcells of twice the global router's size give the detailed router a quarter of the workers, each with less halo for its area,
# because a batch of the small workers held 8.5 GB
set block [ord::get_db_block]
set die [$block getDieArea]
set step [expr {2 * [lindex [[$block getGCellGrid] getGridX] 1]}]
set grid [$block getGCellGrid]
$grid resetGrid
$grid addGridPatternX 0 [expr {[$die dx] / $step + 1}] $step
$grid addGridPatternY 0 [expr {[$die dy] / $step + 1}] $step
puts "detailed routing gcells of [ord::dbu_to_microns $step] um"

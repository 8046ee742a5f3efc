source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set tap [$db findMaster dms_tap]
set sram [$db findMaster fakeram_256x64]
set tap_width [ord::dbu_to_microns [$tap getWidth]]
set tap_height [ord::dbu_to_microns [$tap getHeight]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]

# four partitions and their channels set the width, the aspect ratio the height
set width [expr {4 * $tap_width + 3 * $::tap_channel + 2 * $::tap_offset}]
set stack [expr {$::tap_lift + $tap_height + $::sram_gap + $sram_height + $::output_band}]
set height [expr {max($stack, ($width + 2 * $::core_margin) / $::top_aspect - 2 * $::core_margin)}]
lassign [core_size [expr {$width * $height}] [expr {$height / $width}]] width height
puts [format "partition %.3f x %.3f um, stack %.3f um" $tap_width $tap_height $stack]
set_core_outline $width $height $::core_margin

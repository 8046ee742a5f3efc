foreach library {floorplan scan checks report} {
    source [file join $::env(FLOW_LIB_DIR) $library.tcl]
}

# outline
set ::core_margin 1.08
set ::top_aspect 1.75
# partitions stand this far from the core's sides and above its south edge, leaving rows for the tap port buffers.
# With 3.24 um above it, each partition's north edge fell on a global routing cell boundary, the cell row under it
# had no free track for the pins on that edge, and the trial global route did not converge (run top-p8); one row
# more leaves that cell row half free.
set ::tap_offset 3.24
set ::tap_lift 3.51
# the partitions land on the placement grid, which took 12.0 um channels of run top-p6 to 12.06 um, over the 12 um limit
set ::tap_channel 11.8
# the strip between partitions and srams takes the seam matching, about 430 um2 at each seam, and is a channel too
set ::sram_gap 11.88
# 6.48 um rather than 6 keeps the gaps between sram groups at 11.88 um on the 91.7 um partition pitch
set ::capture_channel 6.48
set ::output_band 20.0
set ::register_file_width 40.0
# height of the foot of the north band that holds each tap's configuration registers over its sram group
set ::configuration_band 8.1
# free space left between a fence and its edge's pins
set ::port_rows 2.7

# supply straps, in um from the core's lower left corner
# M5 pairs every 2.16 um, so that each 6 um capture channel between srams holds a whole pair
set ::strap_m5 {offset 1.08 pitch 2.16 width 0.12 spacing 0.072}
set ::strap_m6 {offset 2.7 pitch 5.4 width 0.288 spacing 0.096}
set ::strap_m7 {offset 5.4 pitch 10.8 width 0.544 spacing 1.6}

# scan
set ::scan_max_length 1000
set ::top_scan_ins [lmap bit {32 33 34 35 36 37 38 39 40 41 42} { string cat scan_in\[ $bit \] }]
set ::top_scan_outs [lmap bit {32 33 34 35 36 37 38 39 40 41 42} { string cat scan_out\[ $bit \] }]
set ::signoff_modes {flow high low shift}

# buffers that repair adds inside a fence join no group, and the legalizer then has no place for them
# (DPL-0036), so each new cell joins the group of the fence that it lies in
proc adopt_into_fences {} {
    set block [ord::get_db_block]
    set fences {}
    foreach region [$block getRegions] {
        if {[$region getRegionType] eq "EXCLUSIVE"} {
            lappend fences [lindex [$region getBoundaries] 0] [lindex [$region getGroups] 0]
        }
    }
    set adopted 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        foreach {box group} $fences {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                $group addInst $inst
                incr adopted
                break
            }
        }
    }
    puts "adopt_into_fences: $adopted cells"
}

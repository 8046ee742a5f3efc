source [file join [file dirname [info script]] setup.tcl]

# every top clock passes a root scan mux (an AO22), so the library's tracer, which looks for a port, is replaced by
# one that names the root mux; the glitch-free mux's two synchronizer roots carry 16 flops and share one chain
proc clock_source_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            set bterms [$net getBTerms]
            return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : ""}]
        }
        if {[string match AO22* [[$driver getMaster] getName]]} {
            set root [$driver getName]
            return [expr {[regexp {^u_clock_root\.u_mux_(hi|lo)\.} $root] ? "clock mux synchronizers" : $root}]
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# the partitions block every horizontal layer below M7, so a scan link between two channels at their height has no
# path across: with the library's bands across the die, five such links stayed over the partitions on a trial global
# route, 700 overflows in all (run top-p8). Units in the channels go channel by channel, each from bottom to top, so
# that a chain passes to the next channel once, near the partitions' top edge; units above the partitions follow in
# bands across the die.
proc serpentine_order {units band_height} {
    set taps {}
    set top_edge 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "dms_tap"} {
            set box [$inst getBBox]
            lappend taps [$box xMax]
            set top_edge [expr {max($top_edge, [$box yMax])}]
        }
    }
    set keyed {}
    foreach unit $units {
        lassign [[lindex $unit 0] getLocation] x y
        if {$y < $top_edge} {
            set zone 0
            foreach right $taps {
                if {$right <= $x} {
                    incr zone
                }
            }
            lappend keyed [list $zone $y $x $unit]
        } else {
            set band [expr {int($y / $band_height)}]
            lappend keyed [list [expr {5 + $band}] [expr {$band % 2 ? -$x : $x}] 0 $unit]
        }
    }
    set sorted [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 -integer $keyed]]]
    return [lmap item $sorted {lindex $item 3}]
}

# The seam stores follow their partition pins, and 138 of the 156 pins on a partition's east edge lie in the upper half
# of the edge, so global placement filled each seam fence from about y = 56 um up to some 92% of its rows and left
# its lower half empty. The hold repair after the tree then found no row beside the stores' loads and stacked its
# delay cells on the crowd's lower edge, where the global route overflowed (run top-p10). Each seam fence's cells are
# therefore stretched downwards, in order, from the crowd's top edge until their rows are filled to seam_fill, before
# the chains are stitched by location and the design is repaired and legalized. At global placement the fences' own
# cells fill 58% of the rows that they span, and repair, the tree and the hold steps took the band to about 75% (run
# top-p10), so 45% leaves the band under 60% after the same growth.
set ::seam_fill 0.45
proc spread_seam_fences {fill} {
    set block [ord::get_db_block]
    foreach region [$block getRegions] {
        if {![string match seam_* [$region getName]]} continue
        set box [lindex [$region getBoundaries] 0]
        set bottom [$box yMin]
        set width [ord::dbu_to_microns [$box getDX]]
        set insts [[lindex [$region getGroups] 0] getInsts]
        set area 0.0
        set low [$box yMax]
        set high [$box yMin]
        foreach inst $insts {
            set area [expr {$area + [master_area [$inst getMaster]]}]
            lassign [$inst getLocation] x y
            set low [expr {min($low, $y)}]
            set high [expr {max($high, $y + [[$inst getMaster] getHeight])}]
        }
        set span [expr {$high - $low}]
        set needed [expr {round([ord::microns_to_dbu [expr {$area / ($width * $fill)}]])}]
        set needed [expr {min($needed, $high - $bottom)}]
        if {$span <= 0 || $needed <= $span} {
            puts [format "spread_seam_fences: %s keeps %d cells (%.1f um2) in y %.2f to %.2f um" [$region getName] \
                [llength $insts] $area [ord::dbu_to_microns $low] [ord::dbu_to_microns $high]]
            continue
        }
        set scale [expr {double($needed) / $span}]
        foreach inst $insts {
            lassign [$inst getLocation] x y
            set top_gap [expr {$high - $y}]
            $inst setLocation $x [expr {round($high - $top_gap * $scale)}]
        }
        puts [format "spread_seam_fences: %s moves %d cells (%.1f um2) from y %.2f to %.2f um down to %.2f um" \
            [$region getName] [llength $insts] $area [ord::dbu_to_microns $low] [ord::dbu_to_microns $high] \
            [ord::dbu_to_microns [expr {$high - $needed}]]]
    }
}
spread_seam_fences $::seam_fill

stitch_scan_chains $::top_scan_ins $::top_scan_outs $::scan_max_length

# port buffers go in once the chains hold the scan ports; the new chain nets need fresh parasitics first
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports
adopt_into_fences

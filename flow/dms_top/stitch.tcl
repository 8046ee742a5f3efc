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

stitch_scan_chains $::top_scan_ins $::top_scan_outs $::scan_max_length

# port buffers go in once the chains hold the scan ports; the new chain nets need fresh parasitics first
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports
adopt_into_fences

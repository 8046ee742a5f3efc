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

stitch_scan_chains $::top_scan_ins $::top_scan_outs $::scan_max_length

# port buffers go in once the chains hold the scan ports; the new chain nets need fresh parasitics first
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports
adopt_into_fences

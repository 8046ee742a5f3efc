# standard cells of both corners, with the platform's own file names
proc read_corner_libraries {extra_slow extra_fast} {
    set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    define_corners slow fast
    foreach {corner tag extra} [list slow SS $extra_slow fast FF $extra_fast] {
        foreach vt {LVT RVT SLVT} {
            foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
                read_liberty -corner $corner $library_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
            }
            read_liberty -corner $corner $library_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        }
        foreach file $extra {
            read_liberty -corner $corner $file
        }
    }
}

# pins and places of every net's instances, to find the nets that an edit touched
proc net_footprints {} {
    set footprints [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
        dict set footprints [$net getName] [lsort $pins]
    }
    return $footprints
}

proc write_footprints {file} {
    set stream [open $file w]
    puts $stream [net_footprints]
    close $stream
}

proc read_footprints {file} {
    set stream [open $file]
    set footprints [read $stream]
    close $stream
    return $footprints
}

# signal nets whose pins changed or moved lose their wires, so that the detailed router takes them again
proc unroute_touched_nets {before} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
        if {[dict exists $before $name] && [dict get $before $name] eq [lsort $pins]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        guide_over_pins $net
        incr count
    }
    puts "unrouted $count touched nets"
}

# one guide box over a net's pins, a gcell wider all round, on each of the lower routing layers
proc guide_over_pins {net} {
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    set boxes {}
    foreach iterm [$net getITerms] {
        lappend boxes [[$iterm getInst] getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend boxes [$bterm getBBox]
    }
    if {[llength $boxes] < 2} return
    set x0 [lindex [lsort -integer [lmap box $boxes {$box xMin}]] 0]
    set y0 [lindex [lsort -integer [lmap box $boxes {$box yMin}]] 0]
    set x1 [lindex [lsort -integer [lmap box $boxes {$box xMax}]] end]
    set y1 [lindex [lsort -integer [lmap box $boxes {$box yMax}]] end]
    set margin [lindex [[[ord::get_db_block] getGCellGrid] getGridX] 1]
    set die [[ord::get_db_block] getDieArea]
    set rect [odb::new_Rect [expr {max($x0 - $margin, [$die xMin])}] [expr {max($y0 - $margin, [$die yMin])}] \
        [expr {min($x1 + $margin, [$die xMax])}] [expr {min($y1 + $margin, [$die yMax])}]]
    set tech [[ord::get_db] getTech]
    foreach name $::eco_guide_layers {
        set layer [$tech findLayer $name]
        odb::dbGuide_create $net $layer $layer $rect 0
    }
}
set ::eco_guide_layers {M1 M2 M3 M4 M5}

# nets whose extracted slew at a load passes the limit get a buffer for each group of up to size loads,
# grouped by row band and then along the row, placed at the group's centre
proc split_slow_nets {limit size buffer_cell} {
    set slow {}
    foreach net [get_nets *] {
        set name [get_full_name $net]
        if {[string match clknet* $name]} continue
        set worst 0.0
        foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
        if {$worst > $limit} {
            lappend slow $name $worst
        }
    }

    set split 0
    set buffers 0
    foreach {name worst} $slow {
        set loads [get_pins -of_objects [get_nets $name] -filter "direction==input"]
        set places {}
        foreach pin $loads {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            lassign [$inst getLocation] x y
            lappend places [list $x $y [get_full_name $pin]]
        }
        set groups [expr {([llength $places] + $size - 1) / $size}]
        set bands [expr {max(1, int(sqrt($groups)))}]
        set per_band [expr {([llength $places] + $bands - 1) / $bands}]
        set places [lsort -integer -index 1 $places]
        set group 0
        for {set band 0} {$band < $bands} {incr band} {
            set row [lsort -integer -index 0 [lrange $places [expr {$band * $per_band}] [expr {($band + 1) * $per_band - 1}]]]
            for {set first 0} {$first < [llength $row]} {incr first $size} {
                set members [lrange $row $first [expr {$first + $size - 1}]]
                set cx [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members]}]
                set cy [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
                set base [string map {/ _ \[ _ \] _ \$ _ . _} $name]_eco$group
                insert_buffer -buffer_cell $buffer_cell -load_pins [lmap member $members {lindex $member 2}] \
                    -buffer_name ${base}_buffer -net_name ${base}_net \
                    -location [list [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]]
                incr group
                incr buffers
            }
        }
        puts [format "split %s (%d loads, %.0f ps) into %d groups" $name [llength $loads] $worst $group]
        incr split
    }
    puts "split $split nets with $buffers buffers"
}

# the kit's clock gate arcs carry the condition (ENA) + (!ENA * SE), under which OpenSTA passes no clock edge once
# a mode holds scan_en at 1, and shift mode's repairs then left every register behind a gate untimed (-297.7 ps of
# hold at SS in sign-off of run top-p7 after its ECO stage); a copy without the condition is read instead, as
# sign-off and the project's timing checks read the gate
proc unconditional_gate_library {source folder} {
    file mkdir $folder
    set copy [file join $folder [file tail $source]]
    set stream [open $source]
    set text [read $stream]
    close $stream
    set count [regsub -all {(timing_type : combinational_(?:rise|fall);\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} \
        $text {\1} text]
    if {$count == 0} {
        utl::error FLW 919 "no conditional clock gate arc in $source"
    }
    set stream [open $copy.new w]
    puts $stream "/* generated by flow/lib/eco.tcl from [file tail $source] */"
    puts -nonewline $stream $text
    close $stream
    file rename -force $copy.new $copy
    return $copy
}

proc master_area {master} {
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc netlist_cell_area {{skip {}}} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set skipped 0
        foreach pattern $skip {
            if {[string match $pattern [$master getName]]} {
                set skipped 1
            }
        }
        if {!$skipped} {
            set area [expr {$area + [master_area $master]}]
        }
    }
    return $area
}

# area that the scan swap will add, so that the core is sized for the scan netlist
proc scan_swap_area {} {
    set db [ord::get_db]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set scan_name [scan_master_name [$master getName]]
        if {$scan_name eq ""} {
            continue
        }
        set scan_master [$db findMaster $scan_name]
        if {$scan_master eq "NULL"} {
            error "scan_swap_area: no master $scan_name"
        }
        set area [expr {$area + [master_area $scan_master] - [master_area $master]}]
    }
    return $area
}

# core width and height in um for an area and an aspect ratio (height over width), on whole sites and rows
proc core_size {area aspect} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $::env(PLACE_SITE)]
        if {$site ne "NULL"} {
            break
        }
    }
    set site_width [ord::dbu_to_microns [$site getWidth]]
    set row_height [ord::dbu_to_microns [$site getHeight]]
    set width [expr {sqrt($area / $aspect)}]
    set height [expr {$width * $aspect}]
    set sites [expr {int(ceil($width / $site_width / 2.0)) * 2}]
    set rows [expr {int(ceil($height / $row_height / 2.0)) * 2}]
    return [list [expr {$sites * $site_width}] [expr {$rows * $row_height}]]
}

# the ORFS floorplan step reads DIE_AREA and CORE_AREA after the PRE_FLOORPLAN hook
proc set_core_outline {width height margin} {
    set die_width [expr {$width + 2 * $margin}]
    set die_height [expr {$height + 2 * $margin}]
    set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
    set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
    unset -nocomplain ::env(CORE_UTILIZATION)
    puts [format "core %.3f x %.3f um, die %.3f x %.3f um" $width $height $die_width $die_height]
}

proc port_names {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name] && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
            lappend names $name
        }
    }
    return [lsort -dictionary $names]
}

# free track positions in dbu along an edge, leaving out tracks under straps of the same layer
proc edge_tracks {layer_name edge keepouts} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$edge in {north south}} {
        set tracks [$grid getGridX]
    } else {
        set tracks [$grid getGridY]
    }
    set pitch [lindex [lsort -integer [lmap a [lrange $tracks 1 end] b [lrange $tracks 0 end-1] {expr {$a - $b}}]] 0]
    set free {}
    foreach track $tracks {
        set blocked 0
        foreach {low high} $keepouts {
            if {$track > $low - $pitch && $track < $high + $pitch} {
                set blocked 1
                break
            }
        }
        if {!$blocked} {
            lappend free $track
        }
    }
    return $free
}

# pins spread evenly over a span of one edge (fractions of its length), on every other free track at least
proc place_pin_row {names edge layer_name from to {keepouts {}}} {
    if {![llength $names]} {
        error "place_pin_row: no pins for $edge $layer_name"
    }
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set width [$layer getWidth]
    set depth [expr {max($width * 8, [ord::microns_to_dbu 0.2])}]
    if {$edge in {north south}} {
        set low [$die xMin]
        set length [$die dx]
    } else {
        set low [$die yMin]
        set length [$die dy]
    }
    set start [expr {$low + $from * $length}]
    set end [expr {$low + $to * $length}]
    set tracks {}
    foreach track [edge_tracks $layer_name $edge $keepouts] {
        if {$track >= $start && $track <= $end} {
            lappend tracks $track
        }
    }
    set count [llength $names]
    if {2 * $count > [llength $tracks]} {
        error "place_pin_row: $count pins need [expr {2 * $count}] tracks on $layer_name, $edge has [llength $tracks]"
    }

    set step [expr {double([llength $tracks]) / $count}]
    set index 0
    foreach name $names {
        set track [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
        switch $edge {
            north { set location [list $track [expr {[$die yMax] - $depth / 2}]] }
            south { set location [list $track [expr {[$die yMin] + $depth / 2}]] }
            east { set location [list [expr {[$die xMax] - $depth / 2}] $track] }
            west { set location [list [expr {[$die xMin] + $depth / 2}] $track] }
        }
        if {$edge in {north south}} {
            set size [list $width $depth]
        } else {
            set size [list $depth $width]
        }
        place_pin -pin_name $name -layer $layer_name \
            -location [lmap value $location {ord::dbu_to_microns $value}] \
            -pin_size [lmap value $size {ord::dbu_to_microns $value}]
        incr index
    }
}

# keep-outs in dbu for place_pin_row over the vertical straps of a grid, given as a dict of offset, pitch, width and spacing in um
proc strap_keepouts {straps} {
    set core [[ord::get_db_block] getCoreArea]
    set keepouts {}
    set pair [expr {2 * [dict get $straps width] + [dict get $straps spacing]}]
    # pdngen centres the first strap of a pair on the offset
    set x [expr {[ord::dbu_to_microns [$core xMin]] + [dict get $straps offset] - [dict get $straps width] / 2}]
    while {$x < [ord::dbu_to_microns [$core xMax]]} {
        lappend keepouts [ord::microns_to_dbu $x] [ord::microns_to_dbu [expr {$x + $pair}]]
        set x [expr {$x + [dict get $straps pitch]}]
    }
    return $keepouts
}

proc fail {message} {
    puts "FAIL utilization: $message"
    exit 1
}

foreach name {ODB LEVEL} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set level $::env(LEVEL)
if {$level ni {dms_tap dms_top}} {
    fail "unknown level $level"
}
if {![file readable $::env(ODB)]} {
    fail "no database $::env(ODB)"
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$::env(ODB) holds no block"
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc box_area {box} {
    return [expr {[microns [$box dx]] * [microns [$box dy]]}]
}

# standard cells, without fillers, decaps and taps
set cell_area 0.0
set cells 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] eq "CORE"} {
        incr cells
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
puts [format "%s: core %.3f x %.3f um, die %.3f x %.3f um, %d standard cells, %.1f um2" \
    $level $core_width $core_height $die_width $die_height $cells $cell_area]
if {$cells == 0} {
    fail "$level has no standard cells"
}

set failures {}

proc within {value target tolerance} {
    return [expr {abs($value - $target) <= $tolerance}]
}

# a database with routed signal wires is judged as routed; before routing, the target is 58% divided by the growth
# that the clock tree, hold repair and ECO stage gave after placement in run tap-r4 (5,255.9 um2 routed against
# 4,769 um2 placed, 1.102), as the specification's floorplan section says
proc routed {block} {
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            return 1
        }
    }
    return 0
}

if {$level eq "dms_tap"} {
    # partition utilization and aspect over the core
    set utilization [expr {100.0 * $cell_area / [box_area $core]}]
    set aspect [expr {$core_height / $core_width}]
    if {[routed $block]} {
        set stage routed
        set target 58.0
    } else {
        set stage placed
        set target [expr {58.0 / 1.102}]
    }
    puts [format "utilization %.1f%% (%s, %.1f +- 3)" $utilization $stage $target]
    puts [format "aspect W:H 1:%.3f (1:1.5 +- 3%%)" $aspect]
    if {![within $utilization $target 3.0]} {
        lappend failures [format "utilization %.1f%% outside %.1f to %.1f%% (%s)" $utilization \
            [expr {$target - 3.0}] [expr {$target + 3.0}] $stage]
    }
    if {![within $aspect 1.5 [expr {0.03 * 1.5}]]} {
        lappend failures [format "aspect 1:%.3f outside 1:1.455 to 1:1.545" $aspect]
    }
} else {
    # top aspect over the die
    set aspect [expr {$die_width / $die_height}]
    puts [format "aspect W:H %.3f:1 (1.75:1 +- 5%%)" $aspect]
    if {![within $aspect 1.75 [expr {0.05 * 1.75}]]} {
        lappend failures [format "aspect %.3f:1 outside 1.663 to 1.838" $aspect]
    }

    # partitions and sram groups by master
    set taps {}
    set srams {}
    foreach inst $macros {
        set box [$inst getBBox]
        set entry [list [microns [$box xMin]] [microns [$box xMax]] [$inst getName] [$box yMin] [$box yMax]]
        if {[[$inst getMaster] getName] eq "dms_tap"} {
            lappend taps $entry
        } else {
            lappend srams $entry
        }
    }
    set taps [lsort -real -index 0 $taps]
    if {[llength $taps] != 4} {
        lappend failures "[llength $taps] partitions, expected 4"
    }
    if {[llength $srams] != 16} {
        lappend failures "[llength $srams] SRAMs, expected 16"
    }

    # channels between partitions
    set limit 12.0
    foreach left [lrange $taps 0 end-1] right [lrange $taps 1 end] {
        set gap [expr {[lindex $right 0] - [lindex $left 1]}]
        puts [format "channel %s / %s: %.3f um" [lindex $left 2] [lindex $right 2] $gap]
        if {$gap > $limit || $gap < 0} {
            lappend failures [format "channel between %s and %s is %.3f um" [lindex $left 2] [lindex $right 2] $gap]
        }
    }

    # each sram belongs to the partition nearest below it
    set groups [dict create]
    foreach sram $srams {
        set centre [expr {([lindex $sram 0] + [lindex $sram 1]) / 2}]
        set distances [lmap tap $taps {expr {abs(([lindex $tap 0] + [lindex $tap 1]) / 2 - $centre)}}]
        set nearest [lindex [lsort -real -indices $distances] 0]
        dict lappend groups [lindex $taps $nearest 2] $sram
    }
    set spans {}
    foreach tap $taps {
        set name [lindex $tap 2]
        if {![dict exists $groups $name]} {
            lappend failures "no SRAM group over $name"
            continue
        }
        set members [dict get $groups $name]
        lappend spans [list [tcl::mathfunc::min {*}[lmap sram $members {lindex $sram 0}]] \
                           [tcl::mathfunc::max {*}[lmap sram $members {lindex $sram 1}]] $name [llength $members]]
    }

    # channel from each partition's top edge up to its srams
    foreach tap $taps {
        set name [lindex $tap 2]
        if {![dict exists $groups $name]} {
            continue
        }
        set gaps {}
        foreach sram [dict get $groups $name] {
            lappend gaps [list [microns [expr {[lindex $sram 3] - [lindex $tap 4]}]] [lindex $sram 2]]
        }
        set gaps [lsort -real -index 0 $gaps]
        lassign [lindex $gaps 0] narrowest lowest
        lassign [lindex $gaps end] widest highest
        if {$narrowest == $widest} {
            puts [format "channel %s / SRAMs above: %.3f um" $name $widest]
        } else {
            puts [format "channel %s / SRAMs above: %.3f to %.3f um" $name $narrowest $widest]
        }
        if {$widest > $limit} {
            lappend failures [format "channel between %s and the SRAMs above it is %.3f um (at %s)" $name $widest $highest]
        }
        if {$narrowest < 0} {
            lappend failures [format "%s overlaps %s by %.3f um" $lowest $name [expr {-$narrowest}]]
        }
    }

    # channels between sram groups
    foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
        set gap [expr {[lindex $right 0] - [lindex $left 1]}]
        puts [format "channel between SRAM groups over %s / %s: %.3f um" [lindex $left 2] [lindex $right 2] $gap]
        if {$gap > $limit || $gap < 0} {
            lappend failures [format "channel between the SRAM groups over %s and %s is %.3f um" \
                [lindex $left 2] [lindex $right 2] $gap]
        }
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL utilization $level: $failure"
    }
    exit 1
}
puts "PASS utilization $level"

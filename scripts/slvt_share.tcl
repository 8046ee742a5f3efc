set limit 25.0

proc fail {message} {
    puts "FAIL slvt_share: $message"
    exit 1
}

foreach name {ODB LEVEL} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set level $::env(LEVEL)
if {![file readable $::env(ODB)]} {
    fail "no database $::env(ODB)"
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$::env(ODB) holds no block"
}

# standard cells, without macros, fillers, decaps and taps
set counts [dict create L 0 R 0 SL 0 other 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    } else {
        dict incr counts other
    }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
    fail "$level has no standard cells"
}

dict for {flavour count} $counts {
    puts [format "%s %-5s %7d cells %5.1f%%" $level $flavour $count [expr {100.0 * $count / $cells}]]
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$share > $limit} {
    puts [format "FAIL slvt_share %s: %.1f%% SLVT cells, limit %.0f%%" $level $share $limit]
    exit 1
}
puts [format "PASS slvt_share %s: %.1f%% SLVT cells of %d, limit %.0f%%" $level $share $cells $limit]

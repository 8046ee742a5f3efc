# a copy of a routed top with one more register on the divider's clock net, named like the divider but not it
read_db $::env(CASE_IN)
set block [ord::get_db_block]

set dividers {}
foreach inst [$block getInsts] {
    if {[string match {u_clock_root.divider$_*} [$inst getName]]} {
        lappend dividers $inst
    }
}
if {[llength $dividers] != 1} {
    puts "FAIL plant_root_register: [llength $dividers] divider registers in $::env(CASE_IN), expected 1"
    exit 1
}
set divider [lindex $dividers 0]
set clock_net [[$divider findITerm CLK] getNet]

set master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
set planted [odb::dbInst_create $block $master {u_clock_root.divider_shadow$_DFF_P_}]
[$planted findITerm CLK] connect $clock_net
$planted setLocation {*}[$divider getLocation]
$planted setPlacementStatus PLACED
puts "planted [$planted getName] on [$clock_net getName] beside [$divider getName]"

write_db $::env(CASE_OUT)

source [file join [file dirname [info script]] setup.tcl]

# supplies
# global_connect passes over cells marked do-not-touch, so they are released while it runs
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend kept $inst
        $inst setDoNotTouch 0
    }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach inst $kept {
    $inst setDoNotTouch 1
}
set_voltage_domain -power VDD -ground VSS

# rails on M1 and M2, mesh on M5 and M6, M7 straps as the block pins
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
dict with ::strap_m5 {
    add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
dict with ::strap_m6 {
    add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
dict with ::strap_m7 {
    add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset -extend_to_boundary
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts need 45 nm between them, which the default via array does not keep
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# partitions: their M6 pins meet the M7 straps
# half the rows' halo above and below: the first row over a partition starts 1.056 um above it, and with a 1 um halo
# its VSS rail lost every via to M5 over the partitions (6.1% static drop on VSS, run top-p6)
define_pdn_grid -name partition -macro -cells dms_tap -halo {1.0 0.5 1.0 0.5}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}

# srams: their M4 pins meet the M5 straps that cross them
define_pdn_grid -name sram -macro -cells fakeram_256x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

# one corner a session, because with several loaded every view takes the slow corner's clock-to-output
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $library_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
    }
    read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_db $::env(VIEW_DB)

# constraints without the driving cell, which would enter every arc of the view
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
source $::env(VIEW_SDC)
if {$::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
} else {
    # a database before detailed routing has only its global routes
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -global_routing
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name dms_tap_$corner -cell_name dms_tap [file join $::env(VIEW_DIR) dms_tap_$corner.lib]
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers [file join $::env(VIEW_DIR) dms_tap.lef]
}

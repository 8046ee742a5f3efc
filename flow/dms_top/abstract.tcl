# one corner a session: with several loaded, every view takes the slow corner's clock-to-output
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $library_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
    }
    read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_db $::env(TAP_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# the partition's own constraints, without the driving cell that would enter every arc
# a database with a clock tree (TAP_TREE=1) is timed through it, which the partition's SDC does once it is told
set ::clock_tree_built [expr {[info exists ::env(TAP_TREE)] && $::env(TAP_TREE)}]
set ::env(TIMING_VIEW) 1
source $::env(TAP_SDC)
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name dms_tap_$corner -cell_name dms_tap $::env(VIEW_DIR)/dms_tap_$corner.lib
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/dms_tap.lef
}

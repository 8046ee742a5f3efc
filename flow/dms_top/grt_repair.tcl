# repairs on the globally routed top ahead of detailed routing, one mode a session, each reading the previous step's
# database. The ECO stage of run top-p8 repaired hold on the routed layout with 7,350 buffers, whose ECO route did not
# converge; here the buffers go in while the design is only globally routed, a global route of the whole design ends
# the stage, and detailed routing then routes the new cells with the rest.
# A step is a mode, a kind (design, setup and sshold at SS, hold at FF and SS together, route) and the parasitics
# that repair reads: pl, estimated from placement, or gr, from the global route. Only the first step after a global
# route has a route for every net: in the next, repair on global-route parasitics found routes missing for the
# previous step's nets at every trial and inserted 242 buffers in 800 iterations against 6,909 hold misses (trial on
# run top-p8), so hold steps read placement parasitics. Setup on the flow's route follows the design step, which
# adds a few buffers (5 on run top-p9), so only their nets lack a route there
source $::env(FLOW_LIB_DIR)/eco.tcl
source $::env(FLOW_LIB_DIR)/report.tcl
source $::env(FLOW_LIB_DIR)/floorplan.tcl

set step $::env(GRT_STEP)
lassign [split $step _] mode kind source

# hold is repaired with both corners loaded, so that no delay cell that FF asks for breaks setup at SS: on a trial
# (run top-p8's global route), hold repair in a session of FF alone took setup at SS in high mode to -113.4 ps once
# routed again. With both corners loaded, the divided and forwarded clocks take the slow corner's latency at the
# fast one too, so repair may pad clk_cfg paths that no sign-off corner needs; design, setup and sshold read SS alone.
# In that session, hold repair stopped at -242.6 ps on clk_core to clk_cfg paths (run top-p9), where a session of SS
# alone then read +6.6 ps, so an SS hold step follows
set corners [expr {$kind eq "hold" ? {slow fast} : {slow}}]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners {*}$corners
foreach corner $corners {
    set tag [dict get {slow SS fast FF} $corner]
    foreach vt {LVT RVT SLVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner $library_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
        }
        # the kit's clock gate passes no edge with its test enable at 1, which would leave the registers behind the
        # gates untimed in shift mode; the copy drops that condition, as scripts/timing_setup.tcl does
        read_liberty -corner $corner [unconditional_gate_library $library_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
            [file join [file dirname $::env(GRT_OUT)] liberty]]
    }
    read_liberty -corner $corner $library_dir/fakeram_256x64.lib
    read_liberty -corner $corner $::env(TAP_VIEWS)/dms_tap_$corner.lib
}
set tag [join [lmap corner $corners {dict get {slow SS fast FF} $corner}] " and "]
read_db $::env(GRT_IN)
set_thread_count $::env(NUM_CORES)

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $::env(GRT_SDC)
if {$mode in {high low}} {
    source [file join [file dirname $::env(GRT_SDC)] dms_top_functional.sdc]
}

source [file join [file dirname [info script]] layers.tcl]

if {$kind ne "route"} {
    if {$source eq "gr"} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
    puts "$step before, at $tag:"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}

# only new and resized cells move: the others stay where the global route found them
proc legalize_new_cells {masters} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] \
                && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement {200 100}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
}

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
switch $kind {
    hold - sshold {
        # the kit's delay cells hold several buffers' delay each: plain hold buffers crowded the middle channel in
        # run top-p6. A margin of 10 ps took 7,849 cells against 5,280 at none (trial top-p9c), and the seam store
        # channels did not route, so what the routed layout still misses is left to the ECO stage
        unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
        repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -verbose
        legalize_new_cells $masters
    }
    setup {
        repair_timing -setup -setup_margin 10 -verbose
        legalize_new_cells $masters
    }
    design {
        # slew and capacitance on global-route parasitics: scan_en reached the seam stores at up to 401.2 ps of slew
        # against 320 in sign-off of run top-p8
        repair_design -verbose
        legalize_new_cells $masters
    }
    route {
        # the new cells' nets have no global route yet: the whole design is routed again as the flow routes it, with
        # its antenna repair (global routing in incremental mode stopped in repair_timing with GRT-0183, heap
        # underflow in maze routing, on a signal net)
        pin_access
        source [file join [file dirname [info script]] edges.tcl]
        global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
            -congestion_report_file [file rootname $::env(GRT_OUT)]_congestion.rpt
        repair_antennas -iterations 5
        check_placement -verbose
        check_antennas
        estimate_parasitics -global_routing
    }
    default {
        utl::error FLW 920 "unknown step $step"
    }
}
puts "$step after, at $tag: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added"
report_worst_slack -max
report_worst_slack -min
report_tns
puts [cell_mix]
write_db $::env(GRT_OUT)

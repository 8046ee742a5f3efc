source $::env(FLOW_LIB_DIR)/eco.tcl
source $::env(FLOW_LIB_DIR)/report.tcl
source $::env(FLOW_LIB_DIR)/floorplan.tcl

set step $::env(ECO_STEP)
if {$step in {flow shift high}} {
    read_corner_libraries {} {}
}
read_db $::env(ECO_IN)
set_thread_count $::env(NUM_CORES)

# repairs of one mode, on the extracted parasitics of the routed database; nets that a round adds or splits
# are short and are timed on their pins alone until the next extraction
if {$step in {flow shift high}} {
    set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}]
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set ::env(SIGNOFF_MODE) $step
    set ::clock_tree_built 1
    source $::env(ECO_SDC)
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(ECO_SPEF)
    }
    report_worst_slack -max
    report_worst_slack -min
    write_footprints $::env(ECO_FOOTPRINTS)
}
# every signal net of a cell loses its wires and takes a guide over its pins
proc release_cell_nets {name label} {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        guide_over_pins $net
        puts "$label [$net getName] routed again"
    }
}

switch $step {
    flow {
        # scan-enable nets of 160 loads on M1 to M3 reached 0.5 ns of slew once extracted, twice the placement
        # estimate that the resizer sees, so nets over 0.28 ns at a load are split by hand on the extracted figures
        split_slow_nets 280 24 BUFx4_ASAP7_75t_R
    }
    shift {
        # in shift mode clk_scan drives both trees, so the link-to-core crossings become paths of one clock
        repair_timing -hold -hold_margin 8 -verbose
    }
    high {
        repair_timing -setup -setup_margin 10 -verbose
        repair_timing -hold -hold_margin 8 -verbose
    }
    legalize {
        # the legalizer crashed (in its grid set-up) in the session that had repaired, so it runs in one of its own
        detailed_placement
        check_placement -verbose
        unroute_touched_nets [read_footprints $::env(ECO_FOOTPRINTS)]
    }
    route {
        # a cell that the rounds placed beside a kept wire can leave a pin without an access point (DRT-1231 on a
        # scan flop's SE pin in run tap-r9); the router writes nothing back when it stops, so every signal net of
        # that cell loses its wires, takes a guide over its pins, and the router starts again, up to five times
        for {set attempt 1} {1} {incr attempt} {
            utl::teeStringBegin
            set failed [catch {detailed_route -output_drc $::env(ECO_DRC) -verbose 1} message]
            set log [utl::teeStringEnd]
            if {!$failed} {
                break
            }
            set cells [lsort -unique [lmap {match instance} [regexp -all -inline {Pin (\S+)/\S+ does not have access point} $log] \
                {set instance}]]
            if {$attempt == 5 || [llength $cells] == 0} {
                error $message
            }
            foreach name $cells {
                release_cell_nets $name "route: DRT-1231 at $name,"
            }
        }
    }
    reroute {
        # the router reported no violation but left pins A and B of this cell unreached (sign-off's routing
        # and lvs checks of run tap-r4), so the cell's nets lose their wires and are routed again
        foreach name {_32080_} {
            release_cell_nets $name "reroute:"
        }
    }
}
puts [cell_mix]
write_db $::env(ECO_OUT)

# the global routes whose guides the detailed router follows (the last repair step's, and the ECO stage's routes of
# touched and released nets) get no room on M2, M5, M6 and M7 in the gcells that a partition's east or west edge cuts.
# Such a gcell lies mostly over the partition, which blocks M1 to M6, yet the global router counted the horizontal
# tracks of M2 and M6 that cross it and let nets change layer there between M7 and M4: in run top-p22 the guides of
# _17684_ and delaynet_44_clk_hi turned from M7 through M6 and M5 to M4 in the gcell column x = 175.56 to 176.13 um,
# of which only 0.27 um lies east of u_tap1 (east edge 175.86 um), and in runs top-p20 and top-p21 the router left
# M6 shorts with u_tap1's blockage and its VDD pin there after 30 passes of its own and 30 of the ECO stage's step
# route. The M4 and M3 tracks stay: the partitions' seam and scan pins on those edges are on M4, and M3's tracks in
# such a gcell end at the partition as the global router counts them. The global router adjusts the edges between
# the gcells inside a region, so a region as narrow as the partition's edge changed no guide; the region spans 0.6 um
# on each side of the edge, that is the cut gcell (0.57 um) and its neighbours, over the partition's height. No cell
# stands there, since the rows keep 1 um from the partitions. The detailed router itself may still use those tracks.
# With it, the last repair step's global route of run top-p22 took both nets, and _26922_ beside them, from M7 to M4
# east of the cut gcell, with no overflow.
proc block_partition_edges {} {
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "dms_tap"} continue
        set box [$inst getBBox]
        set bottom [ord::dbu_to_microns [$box yMin]]
        set top [ord::dbu_to_microns [$box yMax]]
        foreach edge [list [$box xMin] [$box xMax]] {
            set left [expr {[ord::dbu_to_microns $edge] - 0.6}]
            set right [expr {[ord::dbu_to_microns $edge] + 0.6}]
            foreach layer {M2 M5 M6 M7} {
                set_global_routing_region_adjustment [list $left $bottom $right $top] -layer $layer -adjustment 1.0
            }
            incr count
        }
    }
    if {$count != 8} {
        utl::error FLW 925 "expected the east and west edges of four partitions, found $count edges"
    }
    puts "edges: no global routing room on M2, M5, M6 and M7 in the gcells at $count partition edges"
}
block_partition_edges

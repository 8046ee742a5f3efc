# bad input for scripts/floorplan_targets.tcl: the partition routed up to M7
export MAX_ROUTING_LAYER = M7

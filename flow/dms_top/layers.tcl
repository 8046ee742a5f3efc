# global routing resources of the top ahead of detailed routing: the flow's global route, the balancing step's trial
# route (flow/dms_top/balance.tcl) and the last repair step's (flow/dms_top/grt_repair.tcl). Less reserve above M3
# than the platform's 0.25 on every layer: after the hold steps the band of the channel between taps 1 and 2 where
# their delay cells meet the seam stores stayed overflowed vertically at 0.25 (about 130 gcells after 30 passes, trial
# top-p9c) and at 0.2 on M4 and 0.1 above (316 after 20, run top-p10), while the wide-pitch layers above M4 carry few
# pins and need little room for pin access. At 0.25 on every layer, the trial route of run top-p17 did not converge
# (99 overflowed gcells after five clock nets' spacing rules were released, 42 minutes): a few scan and clock nets run
# from one channel to another, where no horizontal layer crosses a partition, and the spacing rules of the root clock
# nets take room on M5 to M7 above the clock root. With these values the same tree routed with no overflow after 14
# passes, in 36 seconds, with no spacing rule released
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.1
set_global_routing_layer_adjustment M5-M7 0
set_routing_layers -signal M2-M7 -clock M4-M7

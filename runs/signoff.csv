name,figure,value
dms_tap,bench_gpx_per_s,8
dms_tap,cell_area_um2,5245.11
dms_tap,core_area_um2,9057.33
dms_tap,die_area_um2,9481.67
dms_tap,excepted_endpoints,648
dms_tap,exceptions,8
dms_tap,hold_slack_ns,0.004849
dms_tap,max_delays_ns,12.25
dms_tap,period_ns,1
dms_tap,power_mw,13.0463
dms_tap,setup_slack_ns,0.012365
dms_tap,synth_cells,30593
dms_tap,timed_endpoints,40767
dms_tap,wire_length_um,190955
dms_top,bench_gpx_per_s,8
dms_top,cell_area_um2,7115.62
dms_top,core_area_um2,74392.3
dms_top,die_area_um2,75622.4
dms_top,excepted_endpoints,18076
dms_top,exceptions,18
dms_top,hold_slack_ns,0.003002
dms_top,max_delays_ns,1
dms_top,period_ns,1
dms_top,power_mw,178.116
dms_top,setup_slack_ns,0.005728
dms_top,synth_cells,32324
dms_top,timed_endpoints,48693
dms_top,wire_length_um,566689

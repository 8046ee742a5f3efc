name,figure,value
dms_tap,bench_gpx_per_s,8
dms_tap,cell_area_um2,5255.84
dms_tap,core_area_um2,8382.22
dms_tap,die_area_um2,8790.69
dms_tap,excepted_endpoints,648
dms_tap,exceptions,8
dms_tap,hold_slack_ns,0.003115
dms_tap,max_delays_ns,12.25
dms_tap,period_ns,1
dms_tap,power_mw,12.9888
dms_tap,setup_slack_ns,0.01222
dms_tap,synth_cells,30910
dms_tap,timed_endpoints,40767
dms_tap,wire_length_um,190658

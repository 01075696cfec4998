name,figure,value
gdc,bench_curve_pixels_per_lane_cycle,0.765
gdc,bench_cycles,33903
gdc,bench_minify_pixels_per_lane_cycle,0.889
gdc,bench_pixels_per_lane_cycle,0.9665
gdc,cell_area_um2,8638.02
gdc,core_area_um2,18078
gdc,die_area_um2,18679.5
gdc,excepted_endpoints,2451
gdc,exceptions,17
gdc,hold_slack_ns,0.009844
gdc,max_delays_ns,10.941
gdc,period_ns,0.941
gdc,power_mw,56.962
gdc,setup_slack_ns,0.018987
gdc,synth_cells,44083
gdc,timed_endpoints,44671
gdc,wire_length_um,388181

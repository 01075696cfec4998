name,figure,value
gdc,bench_cycles,33902
gdc,bench_minify_pixels_per_lane_cycle,0.8888
gdc,bench_pixels_per_lane_cycle,0.9666
gdc,cell_area_um2,8662.11
gdc,core_area_um2,18095.2
gdc,die_area_um2,18697.1
gdc,excepted_endpoints,7803
gdc,exceptions,17
gdc,hold_slack_ns,0.007939
gdc,max_delays_ns,10.941
gdc,period_ns,0.941
gdc,power_mw,57.3197
gdc,setup_slack_ns,0.013567
gdc,synth_cells,44237
gdc,timed_endpoints,44663
gdc,wire_length_um,399070

name,figure,value
gdc,bench_curve_pixels_per_lane_cycle,0.767
gdc,bench_cycles,33903
gdc,bench_minify_pixels_per_lane_cycle,0.889
gdc,bench_pixels_per_lane_cycle,0.9665
gdc,cell_area_um2,8233.24
gdc,core_area_um2,18095.2
gdc,die_area_um2,18697.1
gdc,excepted_endpoints,2397
gdc,exceptions,17
gdc,hold_slack_ns,0.008847
gdc,max_delays_ns,10.941
gdc,period_ns,0.941
gdc,power_mw,56.8645
gdc,setup_slack_ns,0.020977
gdc,synth_cells,44102
gdc,timed_endpoints,44675
gdc,wire_length_um,405035
gdc_1200,bench_curve_pixels_per_lane_cycle,0.7662
gdc_1200,bench_cycles,33907
gdc_1200,bench_minify_pixels_per_lane_cycle,0.8887
gdc_1200,bench_pixels_per_lane_cycle,0.9664
gdc_1200,cell_area_um2,8381.76
gdc_1200,core_area_um2,18095.2
gdc_1200,die_area_um2,18697.1
gdc_1200,excepted_endpoints,2397
gdc_1200,exceptions,17
gdc_1200,hold_slack_ns,0.008981
gdc_1200,max_delays_ns,10.833
gdc_1200,period_ns,0.833
gdc_1200,power_mw,65.4938
gdc_1200,setup_slack_ns,0.022714
gdc_1200,synth_cells,44212
gdc_1200,timed_endpoints,44683
gdc_1200,wire_length_um,435862
gdc_1200_lp,bench_curve_pixels_per_lane_cycle,0.7662
gdc_1200_lp,bench_cycles,33907
gdc_1200_lp,bench_minify_pixels_per_lane_cycle,0.8887
gdc_1200_lp,bench_pixels_per_lane_cycle,0.9664
gdc_1200_lp,cell_area_um2,8339.77
gdc_1200_lp,core_area_um2,18095.2
gdc_1200_lp,die_area_um2,18697.1
gdc_1200_lp,excepted_endpoints,2397
gdc_1200_lp,exceptions,17
gdc_1200_lp,hold_slack_ns,0.008371
gdc_1200_lp,max_delays_ns,10.833
gdc_1200_lp,period_ns,0.833
gdc_1200_lp,power_mw,37.0438
gdc_1200_lp,setup_slack_ns,0.022291
gdc_1200_lp,synth_cells,44135
gdc_1200_lp,timed_endpoints,44769
gdc_1200_lp,wire_length_um,421915
gdc_1200_small,bench_curve_pixels_per_lane_cycle,0.7662
gdc_1200_small,bench_cycles,33907
gdc_1200_small,bench_minify_pixels_per_lane_cycle,0.8887
gdc_1200_small,bench_pixels_per_lane_cycle,0.9664
gdc_1200_small,cell_area_um2,8397.09
gdc_1200_small,core_area_um2,15752.7
gdc_1200_small,die_area_um2,16315.1
gdc_1200_small,excepted_endpoints,2397
gdc_1200_small,exceptions,17
gdc_1200_small,hold_slack_ns,0.007959
gdc_1200_small,max_delays_ns,10.833
gdc_1200_small,period_ns,0.833
gdc_1200_small,power_mw,36.9932
gdc_1200_small,setup_slack_ns,0.02266
gdc_1200_small,synth_cells,45268
gdc_1200_small,timed_endpoints,44769
gdc_1200_small,wire_length_um,402010
gdc_1200_x4,bench_curve_pixels_per_lane_cycle,0.5769
gdc_1200_x4,bench_cycles,18846
gdc_1200_x4,bench_minify_pixels_per_lane_cycle,0.4537
gdc_1200_x4,bench_pixels_per_lane_cycle,0.8694
gdc_1200_x4,cell_area_um2,9783.27
gdc_1200_x4,core_area_um2,18095.2
gdc_1200_x4,die_area_um2,18697.1
gdc_1200_x4,excepted_endpoints,2397
gdc_1200_x4,exceptions,17
gdc_1200_x4,hold_slack_ns,0.008958
gdc_1200_x4,max_delays_ns,10.833
gdc_1200_x4,period_ns,0.833
gdc_1200_x4,power_mw,49.1594
gdc_1200_x4,setup_slack_ns,0.024438
gdc_1200_x4,synth_cells,54247
gdc_1200_x4,timed_endpoints,49075
gdc_1200_x4,wire_length_um,489625
gdc_1200_x4_irq,bench_curve_pixels_per_lane_cycle,0.5772
gdc_1200_x4_irq,bench_cycles,18846
gdc_1200_x4_irq,bench_minify_pixels_per_lane_cycle,0.4537
gdc_1200_x4_irq,bench_pixels_per_lane_cycle,0.8694
gdc_1200_x4_irq,bench_sequence_pixels_per_lane_cycle,0.8844
gdc_1200_x4_irq,cell_area_um2,9714.99
gdc_1200_x4_irq,core_area_um2,18095.2
gdc_1200_x4_irq,die_area_um2,18697.1
gdc_1200_x4_irq,excepted_endpoints,2410
gdc_1200_x4_irq,exceptions,17
gdc_1200_x4_irq,hold_slack_ns,0.008873
gdc_1200_x4_irq,max_delays_ns,10.833
gdc_1200_x4_irq,period_ns,0.833
gdc_1200_x4_irq,power_mw,48.3043
gdc_1200_x4_irq,setup_slack_ns,0.013993
gdc_1200_x4_irq,synth_cells,54466
gdc_1200_x4_irq,timed_endpoints,49147
gdc_1200_x4_irq,wire_length_um,471306
gdc_eco1,bench_curve_pixels_per_lane_cycle,0.767
gdc_eco1,bench_cycles,33903
gdc_eco1,bench_minify_pixels_per_lane_cycle,0.889
gdc_eco1,bench_pixels_per_lane_cycle,0.9665
gdc_eco1,cell_area_um2,8233.24
gdc_eco1,core_area_um2,18095.2
gdc_eco1,die_area_um2,18697.1
gdc_eco1,excepted_endpoints,2397
gdc_eco1,exceptions,17
gdc_eco1,hold_slack_ns,0.008847
gdc_eco1,max_delays_ns,10.941
gdc_eco1,period_ns,0.941
gdc_eco1,power_mw,56.8653
gdc_eco1,setup_slack_ns,0.020977
gdc_eco1,synth_cells,44169
gdc_eco1,timed_endpoints,44679
gdc_eco1,wire_length_um,405319

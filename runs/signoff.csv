name,figure,value
gdc,bench_curve_pixels_per_lane_cycle,0.767
gdc,bench_cycles,33903
gdc,bench_minify_pixels_per_lane_cycle,0.889
gdc,bench_pixels_per_lane_cycle,0.9665
gdc,cell_area_um2,8245.88
gdc,core_area_um2,18095.2
gdc,die_area_um2,18697.1
gdc,excepted_endpoints,2393
gdc,exceptions,17
gdc,hold_slack_ns,0.008811
gdc,max_delays_ns,10.941
gdc,period_ns,0.941
gdc,power_mw,57.0128
gdc,setup_slack_ns,0.025149
gdc,synth_cells,44002
gdc,timed_endpoints,44675
gdc,wire_length_um,424726
gdc_1200,bench_curve_pixels_per_lane_cycle,0.765
gdc_1200,bench_cycles,33903
gdc_1200,bench_minify_pixels_per_lane_cycle,0.8891
gdc_1200,bench_pixels_per_lane_cycle,0.9665
gdc_1200,cell_area_um2,8323.18
gdc_1200,core_area_um2,18095.2
gdc_1200,die_area_um2,18697.1
gdc_1200,excepted_endpoints,2393
gdc_1200,exceptions,17
gdc_1200,hold_slack_ns,0.009335
gdc_1200,max_delays_ns,10.833
gdc_1200,period_ns,0.833
gdc_1200,power_mw,65.1948
gdc_1200,setup_slack_ns,0.020819
gdc_1200,synth_cells,44220
gdc_1200,timed_endpoints,44683
gdc_1200,wire_length_um,424118
gdc_1200_lp,bench_curve_pixels_per_lane_cycle,0.765
gdc_1200_lp,bench_cycles,33903
gdc_1200_lp,bench_minify_pixels_per_lane_cycle,0.8891
gdc_1200_lp,bench_pixels_per_lane_cycle,0.9665
gdc_1200_lp,cell_area_um2,8395.28
gdc_1200_lp,core_area_um2,18095.2
gdc_1200_lp,die_area_um2,18697.1
gdc_1200_lp,excepted_endpoints,2393
gdc_1200_lp,exceptions,17
gdc_1200_lp,hold_slack_ns,0.008525
gdc_1200_lp,max_delays_ns,10.833
gdc_1200_lp,period_ns,0.833
gdc_1200_lp,power_mw,37.2291
gdc_1200_lp,setup_slack_ns,0.019122
gdc_1200_lp,synth_cells,44343
gdc_1200_lp,timed_endpoints,44769
gdc_1200_lp,wire_length_um,425816
gdc_1200_small,bench_curve_pixels_per_lane_cycle,0.765
gdc_1200_small,bench_cycles,33903
gdc_1200_small,bench_minify_pixels_per_lane_cycle,0.8891
gdc_1200_small,bench_pixels_per_lane_cycle,0.9665
gdc_1200_small,cell_area_um2,8307.95
gdc_1200_small,core_area_um2,15752.7
gdc_1200_small,die_area_um2,16315.1
gdc_1200_small,excepted_endpoints,2393
gdc_1200_small,exceptions,17
gdc_1200_small,hold_slack_ns,0.008701
gdc_1200_small,max_delays_ns,10.833
gdc_1200_small,period_ns,0.833
gdc_1200_small,power_mw,36.7741
gdc_1200_small,setup_slack_ns,0.021586
gdc_1200_small,synth_cells,44343
gdc_1200_small,timed_endpoints,44769
gdc_1200_small,wire_length_um,415520
gdc_1200_x4,bench_curve_pixels_per_lane_cycle,0.5756
gdc_1200_x4,bench_cycles,18842
gdc_1200_x4,bench_minify_pixels_per_lane_cycle,0.4539
gdc_1200_x4,bench_pixels_per_lane_cycle,0.8695
gdc_1200_x4,cell_area_um2,9799.25
gdc_1200_x4,core_area_um2,18095.2
gdc_1200_x4,die_area_um2,18697.1
gdc_1200_x4,excepted_endpoints,2393
gdc_1200_x4,exceptions,17
gdc_1200_x4,hold_slack_ns,0.011545
gdc_1200_x4,max_delays_ns,10.833
gdc_1200_x4,period_ns,0.833
gdc_1200_x4,power_mw,48.9639
gdc_1200_x4,setup_slack_ns,0.014252
gdc_1200_x4,synth_cells,54191
gdc_1200_x4,timed_endpoints,49075
gdc_1200_x4,wire_length_um,477252
gdc_1200_x4_irq,bench_curve_pixels_per_lane_cycle,0.5772
gdc_1200_x4_irq,bench_cycles,18846
gdc_1200_x4_irq,bench_minify_pixels_per_lane_cycle,0.4537
gdc_1200_x4_irq,bench_pixels_per_lane_cycle,0.8694
gdc_1200_x4_irq,bench_sequence_pixels_per_lane_cycle,0.8844
gdc_1200_x4_irq,cell_area_um2,9732.88
gdc_1200_x4_irq,core_area_um2,18095.2
gdc_1200_x4_irq,die_area_um2,18697.1
gdc_1200_x4_irq,excepted_endpoints,2401
gdc_1200_x4_irq,exceptions,17
gdc_1200_x4_irq,hold_slack_ns,0.00872
gdc_1200_x4_irq,max_delays_ns,10.833
gdc_1200_x4_irq,period_ns,0.833
gdc_1200_x4_irq,power_mw,48.7002
gdc_1200_x4_irq,setup_slack_ns,0.019611
gdc_1200_x4_irq,synth_cells,54319
gdc_1200_x4_irq,timed_endpoints,49147
gdc_1200_x4_irq,wire_length_um,462922
gdc_eco1,bench_curve_pixels_per_lane_cycle,0.767
gdc_eco1,bench_cycles,33903
gdc_eco1,bench_minify_pixels_per_lane_cycle,0.889
gdc_eco1,bench_pixels_per_lane_cycle,0.9665
gdc_eco1,cell_area_um2,8245.88
gdc_eco1,core_area_um2,18095.2
gdc_eco1,die_area_um2,18697.1
gdc_eco1,excepted_endpoints,2393
gdc_eco1,exceptions,17
gdc_eco1,hold_slack_ns,0.008811
gdc_eco1,max_delays_ns,10.941
gdc_eco1,period_ns,0.941
gdc_eco1,power_mw,57.013
gdc_eco1,setup_slack_ns,0.025149
gdc_eco1,synth_cells,44218
gdc_eco1,timed_endpoints,44679
gdc_eco1,wire_length_um,425031

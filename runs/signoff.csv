name,figure,value
svh_one_lane,bench_cycles,12551
svh_one_lane,bench_first_pixel_cycles_max,22
svh_one_lane,bench_first_pixel_cycles_min,22
svh_one_lane,bench_gpixels_per_s,1.4448
svh_one_lane,cell_area_um2,8967.4
svh_one_lane,core_area_um2,20142.8
svh_one_lane,die_area_um2,20777.4
svh_one_lane,excepted_endpoints,438
svh_one_lane,exceptions,22
svh_one_lane,first_pixel_cycles_spread,0
svh_one_lane,hold_slack_ns,0.007264
svh_one_lane,max_delays_ns,4.6734
svh_one_lane,period_ns,0.6734
svh_one_lane,power_mw,45.8315
svh_one_lane,setup_slack_ns,0.018245
svh_one_lane,synth_cells,47677
svh_one_lane,timed_endpoints,73597
svh_one_lane,wire_length_um,284526
svh_top,bench_cycles,13100
svh_top,bench_first_pixel_cycles_max,22
svh_top,bench_first_pixel_cycles_min,22
svh_top,bench_gpixels_per_s,2.3323
svh_top,cell_area_um2,14735
svh_top,core_area_um2,31607.7
svh_top,die_area_um2,32401.9
svh_top,excepted_endpoints,442
svh_top,exceptions,22
svh_top,first_pixel_cycles_spread,0
svh_top,hold_slack_ns,0.005851
svh_top,max_delays_ns,4.6734
svh_top,period_ns,0.6734
svh_top,power_mw,76.1038
svh_top,setup_slack_ns,0.014939
svh_top,synth_cells,78174
svh_top,timed_endpoints,117246
svh_top,wire_length_um,534674
svh_top_1600,bench_cycles,13174
svh_top_1600,bench_first_pixel_cycles_max,22
svh_top_1600,bench_first_pixel_cycles_min,22
svh_top_1600,bench_gpixels_per_s,2.5129
svh_top_1600,cell_area_um2,14958.8
svh_top_1600,core_area_um2,31607.7
svh_top_1600,die_area_um2,32401.9
svh_top_1600,excepted_endpoints,438
svh_top_1600,exceptions,22
svh_top_1600,first_pixel_cycles_spread,0
svh_top_1600,hold_slack_ns,0.006323
svh_top_1600,max_delays_ns,4.625
svh_top_1600,period_ns,0.625
svh_top_1600,power_mw,78.8458
svh_top_1600,setup_slack_ns,0.013337
svh_top_1600,synth_cells,79510
svh_top_1600,timed_endpoints,117178
svh_top_1600,wire_length_um,532008
svh_top_eco,bench_cycles,13100
svh_top_eco,bench_first_pixel_cycles_max,22
svh_top_eco,bench_first_pixel_cycles_min,22
svh_top_eco,bench_gpixels_per_s,2.3323
svh_top_eco,cell_area_um2,14817.1
svh_top_eco,core_area_um2,31607.7
svh_top_eco,die_area_um2,32401.9
svh_top_eco,excepted_endpoints,438
svh_top_eco,exceptions,22
svh_top_eco,first_pixel_cycles_spread,0
svh_top_eco,hold_slack_ns,0.005761
svh_top_eco,max_delays_ns,4.6734
svh_top_eco,period_ns,0.6734
svh_top_eco,power_mw,75.8991
svh_top_eco,setup_slack_ns,0.015061
svh_top_eco,synth_cells,78558
svh_top_eco,timed_endpoints,117280
svh_top_eco,wire_length_um,519050

name,figure,value
svh_top,bench_cycles,13100
svh_top,bench_first_pixel_cycles_max,22
svh_top,bench_first_pixel_cycles_min,22
svh_top,bench_gpixels_per_s,2.3323
svh_top,cell_area_um2,14609
svh_top,core_area_um2,31607.7
svh_top,die_area_um2,32401.9
svh_top,excepted_endpoints,296
svh_top,exceptions,16
svh_top,first_pixel_cycles_spread,0
svh_top,hold_slack_ns,0.005677
svh_top,max_delays_ns,4.6734
svh_top,period_ns,0.6734
svh_top,power_mw,75.9372
svh_top,setup_slack_ns,0.01057
svh_top,synth_cells,78123
svh_top,timed_endpoints,78188
svh_top,wire_length_um,519442

name,figure,value
impatiens_pfb,bench_frame_cycles,68
impatiens_pfb,bench_workload_end_ns,177995
impatiens_pfb,bench_workload_start_ns,134253
impatiens_pfb,cell_area_um2,1.01852e+06
impatiens_pfb,core_area_um2,8.62752e+06
impatiens_pfb,die_area_um2,8.79049e+06
impatiens_pfb,excepted_endpoints,1660
impatiens_pfb,exceptions,11
impatiens_pfb,hold_slack_ns,0.093272
impatiens_pfb,max_delays_ns,74.4117
impatiens_pfb,period_ns,9.4117
impatiens_pfb,power_mw,262.858
impatiens_pfb,setup_slack_ns,0.923537
impatiens_pfb,synth_cells,55824
impatiens_pfb,timed_endpoints,81999
impatiens_pfb,wire_length_um,7.22999e+06
impatiens_pfb_eco,bench_frame_cycles,68
impatiens_pfb_eco,bench_workload_end_ns,177995
impatiens_pfb_eco,bench_workload_start_ns,134253
impatiens_pfb_eco,cell_area_um2,1.03901e+06
impatiens_pfb_eco,core_area_um2,8.62752e+06
impatiens_pfb_eco,die_area_um2,8.79049e+06
impatiens_pfb_eco,excepted_endpoints,1660
impatiens_pfb_eco,exceptions,11
impatiens_pfb_eco,hold_slack_ns,0.077438
impatiens_pfb_eco,max_delays_ns,74.4117
impatiens_pfb_eco,period_ns,9.4117
impatiens_pfb_eco,power_mw,269.679
impatiens_pfb_eco,setup_slack_ns,0.773746
impatiens_pfb_eco,synth_cells,55824
impatiens_pfb_eco,timed_endpoints,81999
impatiens_pfb_eco,wire_length_um,7.25409e+06

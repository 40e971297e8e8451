name,figure,value
impatiens_pfb,bench_frame_cycles,68
impatiens_pfb,bench_workload_end_ns,175369
impatiens_pfb,bench_workload_start_ns,131628
impatiens_pfb,cell_area_um2,1.02139e+06
impatiens_pfb,core_area_um2,8.62752e+06
impatiens_pfb,die_area_um2,8.79049e+06
impatiens_pfb,excepted_endpoints,1684
impatiens_pfb,exceptions,10
impatiens_pfb,hold_slack_ns,0.089423
impatiens_pfb,max_delays_ns,49.4117
impatiens_pfb,period_ns,9.4117
impatiens_pfb,power_mw,262.506
impatiens_pfb,setup_slack_ns,1.41702
impatiens_pfb,synth_cells,55812
impatiens_pfb,timed_endpoints,82061
impatiens_pfb,wire_length_um,7.17047e+06
impatiens_pfb_eco,bench_frame_cycles,68
impatiens_pfb_eco,bench_workload_end_ns,175369
impatiens_pfb_eco,bench_workload_start_ns,131628
impatiens_pfb_eco,cell_area_um2,1.04746e+06
impatiens_pfb_eco,core_area_um2,8.62752e+06
impatiens_pfb_eco,die_area_um2,8.79049e+06
impatiens_pfb_eco,excepted_endpoints,1684
impatiens_pfb_eco,exceptions,10
impatiens_pfb_eco,hold_slack_ns,0.085528
impatiens_pfb_eco,max_delays_ns,49.4117
impatiens_pfb_eco,period_ns,9.4117
impatiens_pfb_eco,power_mw,269.901
impatiens_pfb_eco,setup_slack_ns,0.860758
impatiens_pfb_eco,synth_cells,55812
impatiens_pfb_eco,timed_endpoints,82061
impatiens_pfb_eco,wire_length_um,7.196e+06

name,figure,value
impatiens_pfb,bench_frame_cycles,68
impatiens_pfb,bench_workload_end_ns,175369
impatiens_pfb,bench_workload_start_ns,131628
impatiens_pfb,cell_area_um2,1.09572e+06
impatiens_pfb,core_area_um2,8.16018e+06
impatiens_pfb,die_area_um2,8.31869e+06
impatiens_pfb,excepted_endpoints,1696
impatiens_pfb,exceptions,10
impatiens_pfb,hold_slack_ns,0.067347
impatiens_pfb,max_delays_ns,49.4117
impatiens_pfb,period_ns,9.4117
impatiens_pfb,power_mw,304.726
impatiens_pfb,setup_slack_ns,0.499999
impatiens_pfb,synth_cells,55812
impatiens_pfb,timed_endpoints,84229
impatiens_pfb,wire_length_um,7.13708e+06

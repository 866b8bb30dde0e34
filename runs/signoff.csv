name,figure,value
afd,bench_lane_samples_per_kcycle,333.32
afd,cell_area_um2,549212
afd,core_area_um2,5.28608e+06
afd,die_area_um2,5.33713e+06
afd,excepted_endpoints,10774
afd,exceptions,31
afd,hold_slack_ns,0.099264
afd,max_delays_ns,12.345
afd,period_ns,12.345
afd,power_mw,83.8263
afd,setup_slack_ns,1.3601
afd,synth_cells,34347
afd,timed_endpoints,73623
afd,wire_length_um,2.63205e+06

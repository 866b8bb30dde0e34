name,figure,value
afd,bench_lane_samples_per_kcycle,333.32
afd,cell_area_um2,519489
afd,core_area_um2,5.28608e+06
afd,die_area_um2,5.33713e+06
afd,excepted_endpoints,10658
afd,exceptions,31
afd,hold_slack_ns,0.100675
afd,max_delays_ns,12.345
afd,period_ns,12.345
afd,power_mw,80.1338
afd,setup_slack_ns,0.469022
afd,synth_cells,32975
afd,timed_endpoints,72896
afd,wire_length_um,2.55635e+06

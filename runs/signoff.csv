name,figure,value
cal_channel,bench_latency_cycles,8
cal_channel,bench_update_interval_cycles,32
cal_channel,bench_word_interval_cycles,32
cal_channel,cell_area_um2,552768
cal_channel,core_area_um2,1.14094e+06
cal_channel,die_area_um2,1.17373e+06
cal_channel,excepted_endpoints,0
cal_channel,exceptions,2
cal_channel,hold_slack_ns,0.097099
cal_channel,period_ns,6.4516
cal_channel,power_mw,57.5183
cal_channel,setup_slack_ns,0.198613
cal_channel,synth_cells,29563
cal_channel,timed_endpoints,25438
cal_channel,wire_length_um,1.66797e+06

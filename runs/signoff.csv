name,figure,value
aegirine_cal,bench_latency_cycles,8
aegirine_cal,bench_update_interval_cycles,32
aegirine_cal,bench_word_interval_cycles,32
aegirine_cal,cell_area_um2,434578
aegirine_cal,core_area_um2,5.65184e+06
aegirine_cal,die_area_um2,5.68813e+06
aegirine_cal,excepted_endpoints,7440
aegirine_cal,exceptions,17
aegirine_cal,hold_slack_ns,0.045231
aegirine_cal,max_delays_ns,6.4516
aegirine_cal,period_ns,6.4516
aegirine_cal,power_mw,256.093
aegirine_cal,setup_slack_ns,0.315373
aegirine_cal,synth_cells,16382
aegirine_cal,timed_endpoints,25830
aegirine_cal,wire_length_um,1.94502e+06
aegirine_cal-eco1,bench_latency_cycles,8
aegirine_cal-eco1,bench_update_interval_cycles,32
aegirine_cal-eco1,bench_word_interval_cycles,32
aegirine_cal-eco1,cell_area_um2,434623
aegirine_cal-eco1,core_area_um2,5.65184e+06
aegirine_cal-eco1,die_area_um2,5.68813e+06
aegirine_cal-eco1,excepted_endpoints,7440
aegirine_cal-eco1,exceptions,17
aegirine_cal-eco1,hold_slack_ns,0.039181
aegirine_cal-eco1,max_delays_ns,6.4516
aegirine_cal-eco1,period_ns,6.4516
aegirine_cal-eco1,power_mw,256.119
aegirine_cal-eco1,setup_slack_ns,0.315372
aegirine_cal-eco1,synth_cells,16382
aegirine_cal-eco1,timed_endpoints,25830
aegirine_cal-eco1,wire_length_um,1.94503e+06
cal_channel,bench_latency_cycles,8
cal_channel,bench_update_interval_cycles,32
cal_channel,bench_word_interval_cycles,32
cal_channel,cell_area_um2,550725
cal_channel,core_area_um2,1.14094e+06
cal_channel,die_area_um2,1.17373e+06
cal_channel,excepted_endpoints,0
cal_channel,exceptions,2
cal_channel,hold_slack_ns,0.094984
cal_channel,period_ns,6.4516
cal_channel,power_mw,56.2184
cal_channel,setup_slack_ns,0.301448
cal_channel,synth_cells,29563
cal_channel,timed_endpoints,25438
cal_channel,wire_length_um,1.66175e+06

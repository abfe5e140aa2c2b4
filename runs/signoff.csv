name,figure,value
aegirine_cal,bench_latency_cycles,8
aegirine_cal,bench_update_interval_cycles,32
aegirine_cal,bench_word_interval_cycles,32
aegirine_cal,cell_area_um2,402296
aegirine_cal,core_area_um2,5.35226e+06
aegirine_cal,die_area_um2,5.38757e+06
aegirine_cal,excepted_endpoints,7386
aegirine_cal,exceptions,19
aegirine_cal,hold_slack_ns,0.084437
aegirine_cal,max_delays_ns,6.4516
aegirine_cal,period_ns,6.4516
aegirine_cal,power_mw,154.897
aegirine_cal,setup_slack_ns,0.290015
aegirine_cal,synth_cells,9184
aegirine_cal,timed_endpoints,38920
aegirine_cal,wire_length_um,1.75905e+06
cal_channel,bench_latency_cycles,8
cal_channel,bench_update_interval_cycles,32
cal_channel,bench_word_interval_cycles,32
cal_channel,cell_area_um2,522368
cal_channel,core_area_um2,1.08853e+06
cal_channel,die_area_um2,1.12057e+06
cal_channel,excepted_endpoints,0
cal_channel,exceptions,3
cal_channel,hold_slack_ns,0.100162
cal_channel,period_ns,6.4516
cal_channel,power_mw,34.8215
cal_channel,setup_slack_ns,0.429253
cal_channel,synth_cells,26580
cal_channel,timed_endpoints,38388
cal_channel,wire_length_um,1.68485e+06

name,figure,value
cal_lane,bench_loop_clocks,19
cal_lane,bench_samples_per_clock,16
cal_lane,cell_area_um2,5353.06
cal_lane,core_area_um2,8697.96
cal_lane,die_area_um2,8902.9
cal_lane,excepted_endpoints,1984
cal_lane,exceptions,6
cal_lane,hold_slack_ns,0.009449
cal_lane,max_delays_ns,0.94118
cal_lane,period_ns,0.94118
cal_lane,power_mw,18.9085
cal_lane,setup_slack_ns,0.018119
cal_lane,synth_cells,30267
cal_lane,timed_endpoints,28350
cal_lane,wire_length_um,152340
cal_lane_4g8,bench_loop_clocks,19
cal_lane_4g8,bench_samples_per_clock,16
cal_lane_4g8,cell_area_um2,5321.18
cal_lane_4g8,core_area_um2,8697.96
cal_lane_4g8,die_area_um2,8902.9
cal_lane_4g8,excepted_endpoints,1992
cal_lane_4g8,exceptions,6
cal_lane_4g8,hold_slack_ns,0.009131
cal_lane_4g8,max_delays_ns,0.83333
cal_lane_4g8,period_ns,0.83333
cal_lane_4g8,power_mw,21.2007
cal_lane_4g8,setup_slack_ns,0.009255
cal_lane_4g8,synth_cells,29939
cal_lane_4g8,timed_endpoints,28590
cal_lane_4g8,wire_length_um,156534
cal_lane_eco,bench_loop_clocks,19
cal_lane_eco,bench_samples_per_clock,16
cal_lane_eco,cell_area_um2,5383.56
cal_lane_eco,core_area_um2,8697.96
cal_lane_eco,die_area_um2,8902.9
cal_lane_eco,excepted_endpoints,1992
cal_lane_eco,exceptions,6
cal_lane_eco,hold_slack_ns,0.00901
cal_lane_eco,max_delays_ns,0.94118
cal_lane_eco,period_ns,0.94118
cal_lane_eco,power_mw,19.1984
cal_lane_eco,setup_slack_ns,0.017365
cal_lane_eco,synth_cells,30503
cal_lane_eco,timed_endpoints,28558
cal_lane_eco,wire_length_um,158925
cal_top,bench_loop_clocks,19
cal_top,bench_samples_per_clock,16
cal_top,cell_area_um2,2585.76
cal_top,core_area_um2,59039.9
cal_top,die_area_um2,60164.8
cal_top,excepted_endpoints,2972
cal_top,exceptions,14
cal_top,hold_slack_ns,0.008311
cal_top,max_delays_ns,10.9412
cal_top,multicycles,19
cal_top,period_ns,0.94118
cal_top,power_mw,100.262
cal_top,setup_slack_ns,0.06758
cal_top,synth_cells,10592
cal_top,timed_endpoints,20972
cal_top,wire_length_um,325695
cal_top_4g8,bench_loop_clocks,19
cal_top_4g8,bench_samples_per_clock,16
cal_top_4g8,cell_area_um2,2558.63
cal_top_4g8,core_area_um2,59039.9
cal_top_4g8,die_area_um2,60164.8
cal_top_4g8,excepted_endpoints,2972
cal_top_4g8,exceptions,14
cal_top_4g8,hold_slack_ns,0.010757
cal_top_4g8,max_delays_ns,10.8333
cal_top_4g8,multicycles,19
cal_top_4g8,period_ns,0.83333
cal_top_4g8,power_mw,110.337
cal_top_4g8,setup_slack_ns,0.052508
cal_top_4g8,synth_cells,10395
cal_top_4g8,timed_endpoints,20978
cal_top_4g8,wire_length_um,323286
cal_top_eco,bench_loop_clocks,19
cal_top_eco,bench_samples_per_clock,16
cal_top_eco,cell_area_um2,2585.76
cal_top_eco,core_area_um2,59039.9
cal_top_eco,die_area_um2,60164.8
cal_top_eco,excepted_endpoints,2972
cal_top_eco,exceptions,14
cal_top_eco,hold_slack_ns,0.008924
cal_top_eco,max_delays_ns,10.9412
cal_top_eco,multicycles,19
cal_top_eco,period_ns,0.94118
cal_top_eco,power_mw,101.422
cal_top_eco,setup_slack_ns,0.06758
cal_top_eco,synth_cells,10592
cal_top_eco,timed_endpoints,20972
cal_top_eco,wire_length_um,325695

name,figure,value
cal_lane,bench_loop_clocks,19
cal_lane,bench_samples_per_clock,16
cal_lane,cell_area_um2,5394.88
cal_lane,core_area_um2,8697.96
cal_lane,die_area_um2,8902.9
cal_lane,excepted_endpoints,1984
cal_lane,exceptions,6
cal_lane,hold_slack_ns,0.008595
cal_lane,max_delays_ns,0.94118
cal_lane,period_ns,0.94118
cal_lane,power_mw,19.7983
cal_lane,setup_slack_ns,0.019604
cal_lane,synth_cells,30107
cal_lane,timed_endpoints,28234
cal_lane,wire_length_um,162638
cal_top,bench_loop_clocks,19
cal_top,bench_samples_per_clock,16
cal_top,cell_area_um2,3962.45
cal_top,core_area_um2,59039.9
cal_top,die_area_um2,60164.8
cal_top,excepted_endpoints,2972
cal_top,exceptions,14
cal_top,hold_slack_ns,0.004061
cal_top,max_delays_ns,10.9412
cal_top,multicycles,19
cal_top,period_ns,0.94118
cal_top,power_mw,105.706
cal_top,setup_slack_ns,0.010391
cal_top,synth_cells,10592
cal_top,timed_endpoints,20972
cal_top,wire_length_um,494712

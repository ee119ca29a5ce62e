name,figure,value
ceq,aclk_balance_fast_ns,-0.0320388
ceq,aclk_balance_slow_ns,0.0240422
ceq,bench_frame_cycles,37904
ceq,cell_area_um2,1.02635e+06
ceq,core_area_um2,7.11562e+06
ceq,die_area_um2,7.31737e+06
ceq,excepted_endpoints,10
ceq,exceptions,7
ceq,hold_slack_ns,0.017394
ceq,max_delays_ns,5
ceq,period_ns,11.111
ceq,power_mw,26.0008
ceq,setup_slack_ns,0.164862
ceq,synth_cells,102680
ceq,timed_endpoints,25026
ceq,wire_length_um,3.4014e+06
ceq_eco,aclk_balance_fast_ns,-0.0505109
ceq_eco,aclk_balance_slow_ns,0.0577343
ceq_eco,bench_frame_cycles,37910
ceq_eco,cell_area_um2,1.21731e+06
ceq_eco,core_area_um2,7.42112e+06
ceq_eco,die_area_um2,7.62714e+06
ceq_eco,excepted_endpoints,12
ceq_eco,exceptions,7
ceq_eco,hold_slack_ns,0.052996
ceq_eco,max_delays_ns,5
ceq_eco,period_ns,11.111
ceq_eco,power_mw,37.7212
ceq_eco,setup_slack_ns,1.1796
ceq_eco,synth_cells,118349
ceq_eco,timed_endpoints,30773
ceq_eco,wire_length_um,3.72844e+06

name,figure,value
ceq,aclk_balance_fast_ns,-0.0454552
ceq,aclk_balance_slow_ns,0.0107698
ceq,bench_frame_cycles,37904
ceq,cell_area_um2,1.03661e+06
ceq,core_area_um2,7.11562e+06
ceq,die_area_um2,7.31737e+06
ceq,excepted_endpoints,10
ceq,exceptions,7
ceq,hold_slack_ns,0.145887
ceq,max_delays_ns,5
ceq,period_ns,11.111
ceq,power_mw,26.2292
ceq,setup_slack_ns,0.030436
ceq,synth_cells,103831
ceq,timed_endpoints,25162
ceq,wire_length_um,3.3797e+06

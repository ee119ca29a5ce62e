name,figure,value
ceq,aclk_balance_fast_ns,-0.045591
ceq,aclk_balance_slow_ns,0.010317
ceq,bench_frame_cycles,37904
ceq,cell_area_um2,1.0357e+06
ceq,core_area_um2,7.1156e+06
ceq,die_area_um2,7.3174e+06
ceq,excepted_endpoints,10
ceq,exceptions,7
ceq,hold_slack_ns,0.13706
ceq,max_delays_ns,5
ceq,period_ns,11.111
ceq,power_mw,26.146
ceq,setup_slack_ns,0.051741
ceq,synth_cells,1.0383e+05
ceq,timed_endpoints,25162
ceq,wire_length_um,3.3786e+06

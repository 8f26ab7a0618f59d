name,figure,value
daphnite,bench_throughput_pct,100
daphnite,cell_area_um2,1.14558e+06
daphnite,core_area_um2,3.32063e+06
daphnite,die_area_um2,6.6564e+06
daphnite,excepted_endpoints,23162
daphnite,exceptions,35
daphnite,hold_slack_ns,0.058068
daphnite,max_delays_ns,7.407
daphnite,period_ns,7.407
daphnite,power_mw,107.941
daphnite,setup_slack_ns,0.103806
daphnite,synth_cells,47749
daphnite,timed_endpoints,66670
daphnite,wire_length_um,3.74273e+06

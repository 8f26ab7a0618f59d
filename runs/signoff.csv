name,figure,value
daphnite,bench_throughput_pct,100
daphnite,cell_area_um2,1.13714e+06
daphnite,core_area_um2,3.32063e+06
daphnite,die_area_um2,6.6564e+06
daphnite,excepted_endpoints,23360
daphnite,exceptions,35
daphnite,hold_slack_ns,0.098534
daphnite,max_delays_ns,7.407
daphnite,period_ns,7.407
daphnite,power_mw,108.118
daphnite,setup_slack_ns,0.143766
daphnite,synth_cells,47738
daphnite,timed_endpoints,67166
daphnite,wire_length_um,3.6815e+06

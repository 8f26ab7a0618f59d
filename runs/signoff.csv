name,figure,value
daphnite,bench_throughput_pct,100
daphnite,cell_area_um2,1.17409e+06
daphnite,core_area_um2,3.32063e+06
daphnite,die_area_um2,6.6564e+06
daphnite,excepted_endpoints,23158
daphnite,exceptions,35
daphnite,hold_slack_ns,0.092744
daphnite,max_delays_ns,7.407
daphnite,period_ns,7.407
daphnite,power_mw,109.724
daphnite,setup_slack_ns,0.146546
daphnite,synth_cells,47749
daphnite,timed_endpoints,66668
daphnite,wire_length_um,3.76833e+06

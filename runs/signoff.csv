name,figure,value
nprach,bench_update_cycles,15914
nprach,cell_area_um2,1.45902e+06
nprach,core_area_um2,3.04061e+06
nprach,die_area_um2,3.10725e+06
nprach,excepted_endpoints,384
nprach,exceptions,18
nprach,hold_slack_ns,0.051337
nprach,max_delays_ns,50.14
nprach,period_ns,7.14
nprach,power_mw,75.119
nprach,setup_slack_ns,0.107269
nprach,synth_cells,134378
nprach,timed_endpoints,44166
nprach,wire_length_um,4.8083e+06

name,figure,value
nprach,bench_update_cycles,15914
nprach,cell_area_um2,1.47741e+06
nprach,core_area_um2,3.04061e+06
nprach,die_area_um2,3.10725e+06
nprach,excepted_endpoints,384
nprach,exceptions,18
nprach,hold_slack_ns,0.050072
nprach,max_delays_ns,50.14
nprach,period_ns,7.14
nprach,power_mw,76.1822
nprach,setup_slack_ns,0.229515
nprach,synth_cells,133879
nprach,timed_endpoints,44222
nprach,wire_length_um,5.09552e+06

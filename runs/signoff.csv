name,figure,value
nprach,bench_update_cycles,15914
nprach,cell_area_um2,1.44799e+06
nprach,core_area_um2,3.04061e+06
nprach,die_area_um2,3.10725e+06
nprach,excepted_endpoints,386
nprach,exceptions,18
nprach,hold_slack_ns,0.042971
nprach,max_delays_ns,50.14
nprach,period_ns,7.14
nprach,power_mw,49.3655
nprach,setup_slack_ns,0.12842
nprach,synth_cells,127731
nprach,timed_endpoints,44311
nprach,wire_length_um,4.97978e+06

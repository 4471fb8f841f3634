name,figure,value
cfe,bench_cycles_per_estimate,1026
cfe,bench_latency_cycles,1333
cfe,cell_area_um2,819746
cfe,core_area_um2,2.56447e+06
cfe,die_area_um2,2.68703e+06
cfe,excepted_endpoints,18
cfe,exceptions,6
cfe,hold_slack_ns,0.046952
cfe,max_delays_ns,8.138
cfe,period_ns,8.138
cfe,power_mw,50.0391
cfe,setup_slack_ns,-1.85342
cfe,synth_cells,89109
cfe,timed_endpoints,27891
cfe,wire_length_um,3.40286e+06

name,figure,value
cfe,bench_cycles_per_estimate,1026
cfe,bench_latency_cycles,1333
cfe,cell_area_um2,880534
cfe,core_area_um2,2.55977e+06
cfe,die_area_um2,2.67717e+06
cfe,excepted_endpoints,712
cfe,exceptions,8
cfe,hold_slack_ns,0.052764
cfe,max_delays_ns,8.138
cfe,multicycles,3
cfe,period_ns,8.138
cfe,power_mw,42.4406
cfe,setup_slack_ns,0.035183
cfe,synth_cells,88255
cfe,timed_endpoints,27903
cfe,wire_length_um,3.59658e+06
cfe_1_4,bench_cycles_per_estimate,1026
cfe_1_4,bench_latency_cycles,1333
cfe_1_4,cell_area_um2,866762
cfe_1_4,core_area_um2,2.56179e+06
cfe_1_4,die_area_um2,2.68116e+06
cfe_1_4,excepted_endpoints,710
cfe_1_4,exceptions,8
cfe_1_4,hold_slack_ns,0.026744
cfe_1_4,max_delays_ns,8.138
cfe_1_4,multicycles,3
cfe_1_4,period_ns,8.138
cfe_1_4,power_mw,41.8376
cfe_1_4,setup_slack_ns,0.186374
cfe_1_4,synth_cells,89293
cfe_1_4,timed_endpoints,27903
cfe_1_4,wire_length_um,3.50394e+06

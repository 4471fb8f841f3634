name,figure,value
cfe,bench_cycles_per_estimate,1026
cfe,bench_latency_cycles,1333
cfe,cell_area_um2,798534
cfe,core_area_um2,2.56179e+06
cfe,die_area_um2,2.68115e+06
cfe,hold_slack_ns,0.042565
cfe,period_ns,8.138
cfe,power_mw,50.5718
cfe,setup_slack_ns,-1.33526
cfe,synth_cells,88831
cfe,wire_length_um,3.41982e+06

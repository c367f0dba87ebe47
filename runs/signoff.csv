name,figure,value
alewife_rdc,bench_loop_latency_cycles,9
alewife_rdc,bench_samples_per_cycle,4
alewife_rdc,cell_area_um2,10371.1
alewife_rdc,core_area_um2,25003
alewife_rdc,die_area_um2,26427.8
alewife_rdc,excepted_endpoints,340
alewife_rdc,exceptions,16
alewife_rdc,hold_slack_ns,0.00806
alewife_rdc,max_delays_ns,1
alewife_rdc,period_ns,1
alewife_rdc,power_mw,136.431
alewife_rdc,setup_slack_ns,0.002575
alewife_rdc,synth_cells,71600
alewife_rdc,timed_endpoints,28039
alewife_rdc,wire_length_um,397382

name,figure,value
alewife_rdc,bench_loop_latency_cycles,9
alewife_rdc,bench_samples_per_cycle,4
alewife_rdc,cell_area_um2,10012.2
alewife_rdc,core_area_um2,24567.1
alewife_rdc,die_area_um2,25977.6
alewife_rdc,excepted_endpoints,340
alewife_rdc,exceptions,16
alewife_rdc,hold_slack_ns,-0.002536
alewife_rdc,max_delays_ns,1
alewife_rdc,period_ns,1
alewife_rdc,power_mw,134.607
alewife_rdc,setup_slack_ns,0.001566
alewife_rdc,synth_cells,68445
alewife_rdc,timed_endpoints,27111
alewife_rdc,wire_length_um,370102

name,figure,value
lopper_lsu,bench_cycles,6229
lopper_lsu,bench_dispatch_per_cycle,4
lopper_lsu,bench_issue_peak,5
lopper_lsu,bench_prediction_latency,5
lopper_lsu,bench_search_per_cycle,2
lopper_lsu,cell_area_um2,10189.9
lopper_lsu,core_area_um2,31831.3
lopper_lsu,die_area_um2,32622.5
lopper_lsu,excepted_endpoints,284
lopper_lsu,exceptions,15
lopper_lsu,hold_slack_ns,0.000415
lopper_lsu,max_delays_ns,1.25
lopper_lsu,period_ns,1.25
lopper_lsu,power_mw,71.8927
lopper_lsu,setup_slack_ns,0.00198
lopper_lsu,synth_cells,62593
lopper_lsu,timed_endpoints,31520
lopper_lsu,wire_length_um,866718
lopper_lsu_eco1,bench_cycles,6229
lopper_lsu_eco1,bench_dispatch_per_cycle,4
lopper_lsu_eco1,bench_issue_peak,5
lopper_lsu_eco1,bench_prediction_latency,5
lopper_lsu_eco1,bench_search_per_cycle,2
lopper_lsu_eco1,cell_area_um2,10194.8
lopper_lsu_eco1,core_area_um2,31831.3
lopper_lsu_eco1,die_area_um2,32622.5
lopper_lsu_eco1,excepted_endpoints,284
lopper_lsu_eco1,exceptions,15
lopper_lsu_eco1,hold_slack_ns,0.000754
lopper_lsu_eco1,max_delays_ns,1.25
lopper_lsu_eco1,period_ns,1.25
lopper_lsu_eco1,power_mw,71.8948
lopper_lsu_eco1,setup_slack_ns,0.001992
lopper_lsu_eco1,synth_cells,62594
lopper_lsu_eco1,timed_endpoints,31536
lopper_lsu_eco1,wire_length_um,867756

name,figure,value
ermine_swc-base,bench_round_cycles,256
ermine_swc-base,bench_round_latency_cycles,268
ermine_swc-base,bench_workload_end_ns,72472
ermine_swc-base,bench_workload_start_ns,69718
ermine_swc-base,cell_area_um2,8826.79
ermine_swc-base,core_area_um2,45887.8
ermine_swc-base,die_area_um2,46837.5
ermine_swc-base,excepted_endpoints,490
ermine_swc-base,exceptions,14
ermine_swc-base,hold_slack_ns,0.010658
ermine_swc-base,max_delays_ns,0.888
ermine_swc-base,period_ns,0.888
ermine_swc-base,power_mw,174.295
ermine_swc-base,setup_slack_ns,0.111254
ermine_swc-base,synth_cells,47357
ermine_swc-base,timed_endpoints,48614
ermine_swc-base,wire_length_um,543097
ermine_swc-eco1,bench_round_cycles,256
ermine_swc-eco1,bench_round_latency_cycles,268
ermine_swc-eco1,bench_workload_end_ns,72472
ermine_swc-eco1,bench_workload_start_ns,69718
ermine_swc-eco1,cell_area_um2,8836.7
ermine_swc-eco1,core_area_um2,45887.8
ermine_swc-eco1,die_area_um2,46837.5
ermine_swc-eco1,eco_cells_changed,100
ermine_swc-eco1,excepted_endpoints,490
ermine_swc-eco1,exceptions,14
ermine_swc-eco1,hold_slack_ns,0.011603
ermine_swc-eco1,max_delays_ns,0.888
ermine_swc-eco1,period_ns,0.888
ermine_swc-eco1,power_mw,174.294
ermine_swc-eco1,setup_slack_ns,0.052704
ermine_swc-eco1,synth_cells,47439
ermine_swc-eco1,timed_endpoints,48614
ermine_swc-eco1,wire_length_um,544465
ermine_swc-eco2,bench_round_cycles,256
ermine_swc-eco2,bench_round_latency_cycles,268
ermine_swc-eco2,bench_workload_end_ns,72472
ermine_swc-eco2,bench_workload_start_ns,69718
ermine_swc-eco2,cell_area_um2,8879.32
ermine_swc-eco2,core_area_um2,45887.8
ermine_swc-eco2,die_area_um2,46837.5
ermine_swc-eco2,eco_cells_changed,400
ermine_swc-eco2,excepted_endpoints,490
ermine_swc-eco2,exceptions,14
ermine_swc-eco2,hold_slack_ns,0.010938
ermine_swc-eco2,max_delays_ns,0.888
ermine_swc-eco2,period_ns,0.888
ermine_swc-eco2,power_mw,174.386
ermine_swc-eco2,setup_slack_ns,0.052741
ermine_swc-eco2,synth_cells,47949
ermine_swc-eco2,timed_endpoints,48654
ermine_swc-eco2,wire_length_um,549639
ermine_swc_1250,bench_round_cycles,256
ermine_swc_1250,bench_round_latency_cycles,268
ermine_swc_1250,bench_workload_end_ns,69548
ermine_swc_1250,bench_workload_start_ns,67013
ermine_swc_1250,cell_area_um2,8857.44
ermine_swc_1250,core_area_um2,45887.8
ermine_swc_1250,die_area_um2,46837.5
ermine_swc_1250,excepted_endpoints,490
ermine_swc_1250,exceptions,14
ermine_swc_1250,hold_slack_ns,0.010318
ermine_swc_1250,max_delays_ns,0.8
ermine_swc_1250,period_ns,0.8
ermine_swc_1250,power_mw,187.372
ermine_swc_1250,setup_slack_ns,0.06771
ermine_swc_1250,synth_cells,47808
ermine_swc_1250,timed_endpoints,48654
ermine_swc_1250,wire_length_um,540931
ermine_swc_l8,bench_round_cycles,256
ermine_swc_l8,bench_round_latency_cycles,268
ermine_swc_l8,bench_workload_end_ns,58649
ermine_swc_l8,bench_workload_start_ns,55865
ermine_swc_l8,cell_area_um2,7366.98
ermine_swc_l8,core_area_um2,37798.1
ermine_swc_l8,die_area_um2,38660.6
ermine_swc_l8,excepted_endpoints,490
ermine_swc_l8,exceptions,14
ermine_swc_l8,hold_slack_ns,0.010102
ermine_swc_l8,max_delays_ns,0.888
ermine_swc_l8,period_ns,0.888
ermine_swc_l8,power_mw,139.019
ermine_swc_l8,setup_slack_ns,0.132342
ermine_swc_l8,synth_cells,40762
ermine_swc_l8,timed_endpoints,41922
ermine_swc_l8,wire_length_um,436000
ermine_swc_spare,bench_round_cycles,256
ermine_swc_spare,bench_round_latency_cycles,268
ermine_swc_spare,bench_workload_end_ns,72472
ermine_swc_spare,bench_workload_start_ns,69718
ermine_swc_spare,cell_area_um2,9054.08
ermine_swc_spare,core_area_um2,45887.8
ermine_swc_spare,die_area_um2,46837.5
ermine_swc_spare,excepted_endpoints,490
ermine_swc_spare,exceptions,14
ermine_swc_spare,hold_slack_ns,0.007284
ermine_swc_spare,max_delays_ns,0.888
ermine_swc_spare,period_ns,0.888
ermine_swc_spare,power_mw,174.293
ermine_swc_spare,setup_slack_ns,0.068127
ermine_swc_spare,synth_cells,47439
ermine_swc_spare,timed_endpoints,48768
ermine_swc_spare,wire_length_um,545530
ermine_swc_spare_eco2,bench_round_cycles,256
ermine_swc_spare_eco2,bench_round_latency_cycles,268
ermine_swc_spare_eco2,bench_workload_end_ns,72472
ermine_swc_spare_eco2,bench_workload_start_ns,69718
ermine_swc_spare_eco2,cell_area_um2,9054.08
ermine_swc_spare_eco2,core_area_um2,45887.8
ermine_swc_spare_eco2,die_area_um2,46837.5
ermine_swc_spare_eco2,eco_cells_changed,0
ermine_swc_spare_eco2,excepted_endpoints,490
ermine_swc_spare_eco2,exceptions,14
ermine_swc_spare_eco2,hold_slack_ns,0.008318
ermine_swc_spare_eco2,max_delays_ns,0.888
ermine_swc_spare_eco2,period_ns,0.888
ermine_swc_spare_eco2,power_mw,174.386
ermine_swc_spare_eco2,setup_slack_ns,0.042704
ermine_swc_spare_eco2,synth_cells,47949
ermine_swc_spare_eco2,timed_endpoints,48788
ermine_swc_spare_eco2,wire_length_um,552849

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
ermine_swc-base,power_mw,174.294
ermine_swc-base,setup_slack_ns,0.111254
ermine_swc-base,synth_cells,47357
ermine_swc-base,timed_endpoints,48614
ermine_swc-base,wire_length_um,543097

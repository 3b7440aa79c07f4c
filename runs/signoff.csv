name,figure,value
rce_pipe,bench_latency_cycles,10
rce_pipe,bench_pipe_gdesc_per_s,1.1905
rce_pipe,bench_traffic_end_ns,4355
rce_pipe,bench_traffic_start_ns,2248
rce_pipe,cell_area_um2,4953.19
rce_pipe,core_area_um2,49171.2
rce_pipe,die_area_um2,49374.4
rce_pipe,excepted_endpoints,0
rce_pipe,exceptions,1
rce_pipe,hold_slack_ns,0.008493
rce_pipe,period_ns,0.7
rce_pipe,power_mw,206.188
rce_pipe,setup_slack_ns,0.053818
rce_pipe,synth_cells,20278
rce_pipe,timed_endpoints,38401
rce_pipe,wire_length_um,645603

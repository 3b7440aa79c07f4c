name,figure,value
pampas_rce,aspect_ratio,3.51146
pampas_rce,bench_latency_cycles,10
pampas_rce,bench_pipe_gdesc_per_s,1.1905
pampas_rce,bench_traffic_end_ns,4355
pampas_rce,bench_traffic_start_ns,2248
pampas_rce,cell_area_um2,5695.53
pampas_rce,core_area_um2,453474
pampas_rce,die_area_um2,460563
pampas_rce,excepted_endpoints,110
pampas_rce,exceptions,3
pampas_rce,hold_slack_ns,0.009487
pampas_rce,period_ns,0.7
pampas_rce,power_mw,1677.89
pampas_rce,setup_slack_ns,0.00154
pampas_rce,synth_cells,15535
pampas_rce,timed_endpoints,42617
pampas_rce,wire_length_um,509248
pampas_rce_narrow,aspect_ratio,3.37097
pampas_rce_narrow,bench_latency_cycles,10
pampas_rce_narrow,bench_pipe_gdesc_per_s,1.1905
pampas_rce_narrow,bench_traffic_end_ns,4355
pampas_rce_narrow,bench_traffic_start_ns,2248
pampas_rce_narrow,cell_area_um2,5467.86
pampas_rce_narrow,core_area_um2,435215
pampas_rce_narrow,die_area_um2,442137
pampas_rce_narrow,excepted_endpoints,110
pampas_rce_narrow,exceptions,3
pampas_rce_narrow,hold_slack_ns,0.01014
pampas_rce_narrow,period_ns,0.7
pampas_rce_narrow,power_mw,1678.65
pampas_rce_narrow,setup_slack_ns,0.030277
pampas_rce_narrow,synth_cells,15535
pampas_rce_narrow,timed_endpoints,42617
pampas_rce_narrow,wire_length_um,497694
rce_pipe,bench_latency_cycles,10
rce_pipe,bench_pipe_gdesc_per_s,1.1905
rce_pipe,bench_traffic_end_ns,4355
rce_pipe,bench_traffic_start_ns,2248
rce_pipe,cell_area_um2,4873.85
rce_pipe,core_area_um2,49121.1
rce_pipe,die_area_um2,49302.3
rce_pipe,excepted_endpoints,0
rce_pipe,exceptions,1
rce_pipe,hold_slack_ns,0.006277
rce_pipe,period_ns,0.7
rce_pipe,power_mw,206.309
rce_pipe,setup_slack_ns,0.042487
rce_pipe,synth_cells,20278
rce_pipe,timed_endpoints,38401
rce_pipe,wire_length_um,654687
rce_pipe_narrow,bench_latency_cycles,10
rce_pipe_narrow,bench_pipe_gdesc_per_s,1.1905
rce_pipe_narrow,bench_traffic_end_ns,4355
rce_pipe_narrow,bench_traffic_start_ns,2248
rce_pipe_narrow,cell_area_um2,4969.01
rce_pipe_narrow,core_area_um2,47217.9
rce_pipe_narrow,die_area_um2,47399.1
rce_pipe_narrow,excepted_endpoints,0
rce_pipe_narrow,exceptions,1
rce_pipe_narrow,hold_slack_ns,0.001259
rce_pipe_narrow,period_ns,0.7
rce_pipe_narrow,power_mw,206.577
rce_pipe_narrow,setup_slack_ns,0.054218
rce_pipe_narrow,synth_cells,20278
rce_pipe_narrow,timed_endpoints,38401
rce_pipe_narrow,wire_length_um,668936

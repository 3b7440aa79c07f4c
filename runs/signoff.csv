name,figure,value
pampas_rce,aspect_ratio,3.53532
pampas_rce,bench_latency_cycles,10
pampas_rce,bench_pipe_gdesc_per_s,1.1905
pampas_rce,bench_traffic_end_ns,4355
pampas_rce,bench_traffic_start_ns,2248
pampas_rce,cell_area_um2,5885.33
pampas_rce,core_area_um2,456565
pampas_rce,die_area_um2,463692
pampas_rce,excepted_endpoints,110
pampas_rce,exceptions,3
pampas_rce,hold_slack_ns,0.007247
pampas_rce,period_ns,0.7
pampas_rce,power_mw,1682.16
pampas_rce,setup_slack_ns,0.02844
pampas_rce,synth_cells,15535
pampas_rce,timed_endpoints,42617
pampas_rce,wire_length_um,510443
pampas_rce_narrow,aspect_ratio,3.3939
pampas_rce_narrow,bench_latency_cycles,10
pampas_rce_narrow,bench_pipe_gdesc_per_s,1.1905
pampas_rce_narrow,bench_traffic_end_ns,4355
pampas_rce_narrow,bench_traffic_start_ns,2248
pampas_rce_narrow,cell_area_um2,5538.83
pampas_rce_narrow,core_area_um2,438210
pampas_rce_narrow,die_area_um2,445144
pampas_rce_narrow,excepted_endpoints,110
pampas_rce_narrow,exceptions,3
pampas_rce_narrow,hold_slack_ns,0.005598
pampas_rce_narrow,period_ns,0.7
pampas_rce_narrow,power_mw,1678.26
pampas_rce_narrow,setup_slack_ns,0.028535
pampas_rce_narrow,synth_cells,15535
pampas_rce_narrow,timed_endpoints,42617
pampas_rce_narrow,wire_length_um,498141
rce_pipe,bench_latency_cycles,10
rce_pipe,bench_pipe_gdesc_per_s,1.1905
rce_pipe,bench_traffic_end_ns,4355
rce_pipe,bench_traffic_start_ns,2248
rce_pipe,cell_area_um2,5128.56
rce_pipe,core_area_um2,49483.6
rce_pipe,die_area_um2,49664.8
rce_pipe,excepted_endpoints,0
rce_pipe,exceptions,1
rce_pipe,hold_slack_ns,0.008587
rce_pipe,period_ns,0.7
rce_pipe,power_mw,206.462
rce_pipe,setup_slack_ns,0.03922
rce_pipe,synth_cells,21408
rce_pipe,timed_endpoints,41326
rce_pipe,wire_length_um,657012
rce_pipe_narrow,bench_latency_cycles,10
rce_pipe_narrow,bench_pipe_gdesc_per_s,1.1905
rce_pipe_narrow,bench_traffic_end_ns,4355
rce_pipe_narrow,bench_traffic_start_ns,2248
rce_pipe_narrow,cell_area_um2,5124.81
rce_pipe_narrow,core_area_um2,47580.4
rce_pipe_narrow,die_area_um2,47761.6
rce_pipe_narrow,excepted_endpoints,0
rce_pipe_narrow,exceptions,1
rce_pipe_narrow,hold_slack_ns,0.007552
rce_pipe_narrow,period_ns,0.7
rce_pipe_narrow,power_mw,206.446
rce_pipe_narrow,setup_slack_ns,0.036089
rce_pipe_narrow,synth_cells,21408
rce_pipe_narrow,timed_endpoints,41326
rce_pipe_narrow,wire_length_um,674234

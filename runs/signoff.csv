name,figure,value
mre,bench_latency_cycles,9
mre,bench_payload_gbps,440.42
mre,bench_staging_clashes,173
mre,bench_w_beats_per_message,4.5
mre,bench_worst_latency_cycles,43
mre,cell_area_um2,23008.6
mre,core_area_um2,71522.1
mre,die_area_um2,74519.8
mre,excepted_endpoints,0
mre,exceptions,2
mre,hold_slack_ns,0.004163
mre,period_ns,1
mre,power_mw,152.585
mre,setup_slack_ns,0.00281
mre,synth_cells,136326
mre,timed_endpoints,127196
mre,wire_length_um,1.27542e+06
mre-eco1,bench_latency_cycles,9
mre-eco1,bench_payload_gbps,440.42
mre-eco1,bench_staging_clashes,173
mre-eco1,bench_w_beats_per_message,4.5
mre-eco1,bench_worst_latency_cycles,43
mre-eco1,cell_area_um2,23030.7
mre-eco1,core_area_um2,71522.1
mre-eco1,die_area_um2,74519.8
mre-eco1,eco_cells_changed,212
mre-eco1,excepted_endpoints,0
mre-eco1,exceptions,2
mre-eco1,hold_slack_ns,0.004045
mre-eco1,period_ns,1
mre-eco1,power_mw,152.614
mre-eco1,setup_slack_ns,0.002565
mre-eco1,synth_cells,136772
mre-eco1,timed_endpoints,127276
mre-eco1,wire_length_um,1.28157e+06
mre-eco2,bench_latency_cycles,9
mre-eco2,bench_payload_gbps,440.42
mre-eco2,bench_staging_clashes,173
mre-eco2,bench_w_beats_per_message,4.5
mre-eco2,bench_worst_latency_cycles,43
mre-eco2,cell_area_um2,23031.7
mre-eco2,core_area_um2,71522.1
mre-eco2,die_area_um2,74519.8
mre-eco2,eco_cells_changed,7
mre-eco2,excepted_endpoints,0
mre-eco2,exceptions,2
mre-eco2,hold_slack_ns,0.003972
mre-eco2,period_ns,1
mre-eco2,power_mw,152.618
mre-eco2,setup_slack_ns,0.002565
mre-eco2,synth_cells,136734
mre-eco2,timed_endpoints,127296
mre-eco2,wire_length_um,1.28308e+06
mre-eco3,bench_latency_cycles,9
mre-eco3,bench_payload_gbps,440.42
mre-eco3,bench_staging_clashes,173
mre-eco3,bench_w_beats_per_message,4.5
mre-eco3,bench_worst_latency_cycles,43
mre-eco3,cell_area_um2,23031.7
mre-eco3,core_area_um2,71522.1
mre-eco3,die_area_um2,74519.8
mre-eco3,eco_cells_changed,5
mre-eco3,excepted_endpoints,0
mre-eco3,exceptions,2
mre-eco3,hold_slack_ns,0.004009
mre-eco3,period_ns,1
mre-eco3,power_mw,152.621
mre-eco3,setup_slack_ns,0.002565
mre-eco3,synth_cells,136384
mre-eco3,timed_endpoints,127316
mre-eco3,wire_length_um,1.28497e+06

name,figure,value
mre,bench_latency_cycles,9
mre,bench_payload_gbps,439.47
mre,bench_w_beats_per_message,4.49
mre,bench_worst_latency_cycles,46
mre,cell_area_um2,23882.4
mre,core_area_um2,71522.1
mre,die_area_um2,74519.8
mre,excepted_endpoints,0
mre,exceptions,2
mre,hold_slack_ns,-0.032724
mre,period_ns,1
mre,power_mw,147.076
mre,setup_slack_ns,-0.100504
mre,synth_cells,136463
mre,timed_endpoints,122876
mre,wire_length_um,1.22639e+06

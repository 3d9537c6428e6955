name,figure,value
saumur_xbar,bench_cycles,4940
saumur_xbar,bench_drain_beats_per_kcycle,1000
saumur_xbar,bench_port_rsp_beats_per_kcycle,999
saumur_xbar,bench_random_req_beats_per_kcycle,764
saumur_xbar,bench_random_rsp_beats_per_kcycle,748
saumur_xbar,bench_req_beats_per_kcycle,1000
saumur_xbar,bench_req_latency_cycles,6
saumur_xbar,bench_rsp_beats_per_kcycle,999
saumur_xbar,bench_rsp_latency_cycles,4
saumur_xbar,bench_stream_read_beats_per_kcycle,1000
saumur_xbar,bench_stream_write_beats_per_kcycle,1000
saumur_xbar,cell_area_um2,32075.8
saumur_xbar,core_area_um2,145344
saumur_xbar,die_area_um2,148657
saumur_xbar,excepted_endpoints,350
saumur_xbar,exceptions,28
saumur_xbar,hold_slack_ns,0.007725
saumur_xbar,max_delays_ns,1
saumur_xbar,period_ns,1
saumur_xbar,power_mw,247.244
saumur_xbar,setup_slack_ns,0.007399
saumur_xbar,synth_cells,124391
saumur_xbar,timed_endpoints,219430
saumur_xbar,wire_length_um,2.79251e+06
saumur_xbar_b,bench_cycles,4940
saumur_xbar_b,bench_drain_beats_per_kcycle,1000
saumur_xbar_b,bench_port_rsp_beats_per_kcycle,999
saumur_xbar_b,bench_random_req_beats_per_kcycle,730
saumur_xbar_b,bench_random_rsp_beats_per_kcycle,715
saumur_xbar_b,bench_req_beats_per_kcycle,1000
saumur_xbar_b,bench_req_latency_cycles,6
saumur_xbar_b,bench_rsp_beats_per_kcycle,1000
saumur_xbar_b,bench_rsp_latency_cycles,4
saumur_xbar_b,bench_stream_read_beats_per_kcycle,1000
saumur_xbar_b,bench_stream_write_beats_per_kcycle,1000
saumur_xbar_b,cell_area_um2,32144.8
saumur_xbar_b,core_area_um2,145344
saumur_xbar_b,die_area_um2,148657
saumur_xbar_b,excepted_endpoints,350
saumur_xbar_b,exceptions,28
saumur_xbar_b,hold_slack_ns,0.007725
saumur_xbar_b,max_delays_ns,1
saumur_xbar_b,period_ns,1
saumur_xbar_b,power_mw,246.953
saumur_xbar_b,setup_slack_ns,0.007149
saumur_xbar_b,synth_cells,124921
saumur_xbar_b,timed_endpoints,219558
saumur_xbar_b,wire_length_um,2.80239e+06

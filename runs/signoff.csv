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
saumur_xbar,cell_area_um2,32412.9
saumur_xbar,core_area_um2,145344
saumur_xbar,die_area_um2,148657
saumur_xbar,hold_slack_ns,0.00725
saumur_xbar,period_ns,1
saumur_xbar,power_mw,247.039
saumur_xbar,setup_slack_ns,0.041449
saumur_xbar,synth_cells,124384
saumur_xbar,wire_length_um,2.77818e+06

kind = "block"
kit = "asap7"
cells = 100000

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["cu*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["l2c*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram7_64x256 = 4.0 }

[[goal]]
figure = "bench_req_beats_per_kcycle"
min = 990

[[goal]]
figure = "bench_rsp_beats_per_kcycle"
min = 990

[[goal]]
figure = "bench_req_latency_cycles"
max = 7

[[goal]]
figure = "bench_rsp_latency_cycles"
max = 7

[[goal]]
figure = "die_area_um2"
max = 148657

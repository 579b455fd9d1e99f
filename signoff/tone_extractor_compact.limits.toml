kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
corner = "SS"
workload = "test=workload,seed=1"
macro_mw = { fakeram7_256x256 = 4.0, fakeram7_256x32 = 0.6 }

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[[timing.clock]]
name = ["rx_clk"]
modes = ["func"]
period_ns = 0.8928
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["fft_*"]
modes = ["func"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = ["sigb_*"]
modes = ["func"]
input_ns = [0.0, 0.49]

[[timing.port]]
name = ["apb_p*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["lane_*"]
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["pilot_*"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[goal]]
figure = "bench_max_latency_cycles"
max = 11

[[goal]]
figure = "bench_symbol_cycles"
max = 512

[[goal]]
figure = "die_area_um2"
max = 60000

[[goal]]
figure = "power_mw"
max = 90.0

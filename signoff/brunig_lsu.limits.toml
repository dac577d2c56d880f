kind = "block"
kit = "asap7"
# A ceiling at twice the estimate of 10,000 of the top's own cells, since synthesis
# settings alone move the count by half.
cells = 20000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

[[timing.port]]
name = "pe_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "l1_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_requests_per_cycle"
min = 3.96

[[goal]]
figure = "bench_returns_per_cycle"
min = 3.96

[[goal]]
figure = "bench_element_accesses_per_cycle"
min = 0.99

[[goal]]
figure = "bench_forward_latency_cycles"
max = 7

[[goal]]
figure = "bench_return_latency_cycles"
max = 8

[[goal]]
figure = "bench_bist_cycles"
max = 5000

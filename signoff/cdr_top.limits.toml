# Top limits
kind = "block"
kit = "asap7"
cells = 30000                       # twice the top's own estimate of 15,000

[limits]
ir_drop_pct = 1.3                   # this level's share of the 2% per rail

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 4.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["lane_clk*"]
modes = ["func"]
period_ns = 1.0663                  # 937.5 MHz + 300 ppm
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk", "lane_clk*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["lane_data*", "lane_valid*"]
modes = ["func"]
input_ns = [0.0, 0.430]

[[timing.port]]
name = ["cmd_valid", "cmd_data*", "cap_ready"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["cap_valid", "cap_data*", "cmd_ready"]
modes = ["func"]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput: one UI per slot per lane word
[[goal]]
figure = "bench_lane_gbps"
min = 8.4

[[goal]]
figure = "lane_gbps_per_slot"
value = "bench_lane_gbps / bench_decision_slots"
min = 0.935

kind = "block"
kit = "asap7"
cells = 28000                 # twice the estimate of 14,000

[limits]
ir_drop_pct = 1.8             # 3% at 1.25 times full load is 2.4% at the workload, 1.8% of it here

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0            # crossings and asynchronous resets

[[timing.clock]]
name = "clk"
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]
modes = ["func", "func_off"]

[[timing.clock]]
name = "dfe_clk"
period_ns = 1.6276
uncertainty_ns = [0.01, 0.03]
modes = ["func", "func_off"]

[[timing.clock]]
name = "*"
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]
modes = ["shift"]

[[timing.port]]
name = "dfe_*"
input_ns = [0.0, 0.73]
modes = ["func", "func_off"]

[[timing.port]]
name = "fft_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
modes = ["func", "func_off"]

[[timing.port]]
name = "pwr_*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
modes = ["func", "func_off"]

# workload: sum of taps over decimation per lane, held with no sample dropped
[[goal]]
figure = "bench_load_taps_per_lane"
min = 30

[[goal]]
figure = "bench_dropped_samples"
max = 0

# outline at RTL freeze: eight partitions at the goal above in two rows, 12 um channels,
# 22 um spine and 20 um end blocks, for any partition aspect from square to 1.3:1
[[goal]]
figure = "die_area_um2"
max = 228000

kind = "block"
kit = "asap7"

# twice the top's own estimate of 16,000 cells
cells = 32000

[limits]
# 3% per rail at 1.25 times the power-virus power is 2.4% at that power, shared as 1.8% here and 0.6% in the partition
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 1.2

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "eq_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "cr_*"
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "lock_*"
modes = ["func"]
output_ns = [0.0, 1.0]

# symbols per nanosecond on the four carrier-recovery outputs, from the sustained workload
[[goal]]
figure = "bench_aggregate_gbaud"
min = 32.0

# die fixed at RTL freeze: four partitions of 203.742 x 100.440 um, the strip and the margins, 214.110 x 474.930 um
[[goal]]
figure = "die_area_um2"
min = 101680
max = 101690

kind = "block"
kit = "asap7"

# twice the partition's estimate of 24,000 cells
cells = 48000

[limits]
# 3% per rail at 1.25 times the power-virus power is 2.4% at that power, shared as 0.6% here and 1.8% at the top
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline fixed at RTL freeze from the frozen netlist at 56% partition utilization: 203.742 x 100.440 um
[[goal]]
figure = "die_area_um2"
min = 20460
max = 20465

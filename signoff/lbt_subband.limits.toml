# Purlin-LBT sub-band partition: the specification's limits.

kind = "block"
kit = "asap7"

# Planned size: first estimated at 45,000 cells per partition, corrected at the
# first synthesis to 28,000 cells with 32 covariance lanes, the largest accepted
# count. The ceiling is twice the corrected figure.
cells = 56000

[limits]
# 3% static drop per rail, shared out: 0.5% in the partition, 2.5% at the top.
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
# Each SRAM macro is taken at 2.5 mW, its full read rate, on top of its Liberty power.
macro_mw = { fakeram_256x64 = 2.5, fakeram7_256x32 = 2.5 }

# Functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# Scan shift mode: both clock ports at 100 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

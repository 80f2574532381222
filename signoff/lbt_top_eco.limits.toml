# Purlin-LBT top level after a change by ECO: the specification's limits, as for the top level.

kind = "block"
kit = "asap7"

# Planned size: 30,000 top-level cells; the ceiling is twice that.
cells = 60000

[limits]
# 3% static drop per rail, shared out: 2.5% at the top, 0.5% in each partition.
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# Channelizer inputs and slot strobe
[[timing.port]]
name = ["chz_*"]
modes = ["func"]
input_ns = [0.0, 0.335]

# Beam scheduler: result stream and COT request link
[[timing.port]]
name = ["res_*", "cot_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# Register ring, on ring_clk
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Decision latency without contention, from the last vector of a window
# to the last beam decision out
[[goal]]
figure = "bench_max_decision_latency_cycles"
max = 1150

# Outline fixed at RTL freeze: a rectangle, width twice the height,
# 516.24 x 258.12 um, from the partitions at 63% utilization, 12 um channels,
# the west strip, the east column and the north-east keep-out.
[[goal]]
figure = "die_area_um2"
max = 133252

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.995
max = 2.005

# Top level: sign-off configuration of the implementation
include = "signoff/lbt_top.limits.toml"
design = "designs/lbt_top.json"
patience = 3

[files]
synth = "build/lbt_top/1_synth.v"
def = "build/lbt_top/6_final.def"
gds = "build/lbt_top/6_final.gds"

# Sub-band partition, hardened
[[macro]]
name = "lbt_subband"
lef = "build/lbt_subband/abstract/lbt_subband.lef"
gds = "build/lbt_subband/6_final.gds"
lib = { slow = "build/lbt_subband/abstract/lbt_subband_SS.lib", typical = "build/lbt_subband/abstract/lbt_subband_TT.lib", fast = "build/lbt_subband/abstract/lbt_subband_FF.lib" }
report = "build/signoff/lbt_subband/report.json"

# Codebook macros inside the partitions, with the project's own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/lbt_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lbt_top.sdc"]

# Drivers and loads of every port, which the specification leaves to the implementation
[[timing.port]]
name = ["core_clk", "ring_clk"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

# Scan chains in functional mode: the partitions' ring_clk chains and the top's own one are on
# ring_clk and get the ring budget, the others the core budget
[[timing.port]]
name = ["scan_in[7]", "scan_in[15]", "scan_in[23]", "scan_in[31]", "scan_in[39]", "scan_in[47]", "scan_in[63]", "scan_out[7]", "scan_out[15]", "scan_out[23]", "scan_out[31]", "scan_out[39]", "scan_out[47]", "scan_out[63]"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# Functional ports in scan shift mode keep their functional budgets
[[timing.port]]
name = ["chz_*"]
modes = ["shift"]
input_ns = [0.0, 0.335]

[[timing.port]]
name = ["res_*", "cot_*"]
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Scan shift budgets, the specification's own for the test interface
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Asynchronous resets at the pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "the pin resets are asynchronous and pass two-flop synchronizers in their own domains"

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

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

# Drivers and loads of the ports, which the specification leaves to the implementation
[[timing.port]]
name = ["chz_*", "res_*", "cot_*", "ring_in_*", "ring_out_*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Scan shift budgets, the specification's own for the test interface
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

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

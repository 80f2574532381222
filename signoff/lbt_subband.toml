# Sub-band partition: sign-off configuration of the implementation
include = "signoff/lbt_subband.limits.toml"
design = "designs/lbt_subband.json"

[files]
synth = "build/lbt_subband/1_synth.v"
def = "build/lbt_subband/6_final.def"
gds = "build/lbt_subband/6_final.gds"

# Codebook macros, with the project's own simulation models (plain write)
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/lbt_subband.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lbt_subband.sdc"]

# Port budgets. The top launches every partition input from a register and captures every
# output in one, and keeps 300 ps of each core period for its own wire between them. The
# ring ports, ring_rst_n and the ring_clk scan chain (bit 7) have the ring's 2.5 ns.
[[timing.port]]
name = ["core_clk", "ring_clk"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_rst_n", "scan_in[7]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_rst_n"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Scan shift budgets, the specification's own for the test interface
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# Sub-band partition: sign-off configuration of the implementation
include = "signoff/lbt_subband.limits.toml"
design = "designs/lbt_subband.json"

[files]
synth = "build/lbt_subband/1_synth.v"
def = "build/lbt_subband/9_final.def"
gds = "build/lbt_subband/9_final.gds"

# Codebook macros, with the project's own simulation models (plain write)
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

# Power is taken over the workload's own slots, because the codebook load over the ring
# ahead of them fills nearly three quarters of the run with the core idle
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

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

# Clock-domain crossings, all in the ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_toggle", "u_ring_node.ring_reset_age[0]", "u_ring_node.u_core_side.acknowledge_toggle"]
reason = "request and acknowledge toggles and the ring reset state, each through a two-flop synchroniser into the other clock"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_reset.rst_announce", "u_core_reset.rst_apply"]
reason = "the core reset states reach the ring domain only through their two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_op", "u_ring_node.held_address", "u_ring_node.held_data"]
to = ["u_ring_node.u_core_side.cmd_op", "u_ring_node.u_core_side.cmd_addr", "u_ring_node.u_core_side.cmd_data"]
reason = "the request is held in the ring domain from before its toggle until the acknowledge, and the core side takes it on the synchronised toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_core_side.read_data"]
to = ["u_ring_node.result_data"]
reason = "read data are held in the core domain from before the acknowledge toggle, and the ring side takes them on the synchronised toggle"

# Structure
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the port keeps the partition's pins equal to the top's; the partition's clock gates take scan_en as their test enable, so nothing inside reads test_mode"

# Hand-off views, committed under handoff/ by make handoff-update
[[rebuilt]]
committed = "handoff/lbt_subband.lef"
built = "build/lbt_subband/handoff/lbt_subband.lef"

[[rebuilt]]
committed = "handoff/lbt_subband_*.lib"
built = "build/lbt_subband/handoff/lbt_subband_*.lib"

[[rebuilt]]
committed = "handoff/lbt_subband_*.sdc"
built = "build/lbt_subband/handoff/lbt_subband_*.sdc"

# Planted faults
[[fault]]
name = "r1_bank_select_early"
patch = "tests/faults/r1_bank_select_early.patch"
fails = "bench:run/test=acceptance"

[[fault]]
name = "r2_shared_bank_address"
patch = "tests/faults/r2_shared_bank_address.patch"
fails = "bench:run/test=cbwrite"

[[fault]]
name = "r5_ring_reset_one_side"
patch = "tests/faults/r5_ring_reset_one_side.patch"
fails = "bench:run/test=ring_reset"

[[fault]]
name = "r6_core_reset_keeps_toggle"
patch = "tests/faults/r6_core_reset_keeps_toggle.patch"
fails = "bench:run/test=core_reset"

[[fault]]
name = "r6_accept_in_core_reset"
patch = "tests/faults/r6_accept_in_core_reset.patch"
fails = "bench:run/test=core_reset"

[[fault]]
name = "s4_refuse_from_apply"
patch = "tests/faults/s4_refuse_from_apply.patch"
fails = "bench:run/test=core_reset"

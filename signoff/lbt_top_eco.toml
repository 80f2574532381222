# Top level after the ECO on its released database (make eco): sign-off configuration
include = "signoff/lbt_top_eco.limits.toml"
design = "designs/lbt_top_eco.json"
patience = 3

[files]
synth = "build/lbt_top_eco/1_synth.v"
def = "build/lbt_top_eco/7_eco.def"
gds = "build/lbt_top_eco/7_eco.gds"

# The released top's routed layout (its final DEF) is the start. The ECO adds three cells and rewires the nets
# at the result stream's ports; no start cell moves, and pins, outline and clock tree stay.
[frozen]
start = "build/lbt_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional ECO on the released top: the result stream shows and moves no beat from the announcement of a core reset"

# The ECO's own targets: its three cells, and no start cell moved, removed or resized
[[goal]]
figure = "cells_added"
max = 3

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Sub-band partition, hardened
[[macro]]
name = "lbt_subband"
lef = "build/lbt_subband/abstract/lbt_subband.lef"
gds = "build/lbt_subband/9_final.gds"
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

# Clock-domain crossings of the ring head, as in every ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_head.request_toggle", "u_ring_head.ring_reset_age[0]", "u_ring_head.u_core_side.acknowledge_toggle"]
reason = "request and acknowledge toggles and the ring reset state, each through a two-flop synchroniser into the other clock"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_reset.rst_announce", "u_core_reset.rst_apply"]
reason = "the core reset states reach the ring domain only through their two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ring_head.held_op", "u_ring_head.held_address", "u_ring_head.held_data"]
to = ["u_ring_head.u_core_side.cmd_op", "u_ring_head.u_core_side.cmd_addr", "u_ring_head.u_core_side.cmd_data"]
reason = "the request is held in the ring domain from before its toggle until the acknowledge, and the core side takes it on the synchronised toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring_head.u_core_side.read_data"]
to = ["u_ring_head.result_data"]
reason = "read data are held in the core domain from before the acknowledge toggle, and the ring side takes them on the synchronised toggle"

# Structure
[[allow]]
what = "constant_output"
names = ["res_tdata[113]", "res_tdata[114]", "res_tdata[115]", "res_tdata[116]", "res_tdata[117]", "res_tdata[118]", "res_tdata[119]", "res_tdata[120]", "res_tdata[121]", "res_tdata[122]", "res_tdata[123]", "res_tdata[124]", "res_tdata[125]", "res_tdata[126]", "res_tdata[127]"]
reason = "bits 127:113 of the result stream are 0 in every packet kind, and the port keeps the stream's full 128-bit width"

# Power is taken over the workload's own slots, because the codebook load over the ring
# ahead of them fills most of the run with the core idle
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Supply feed points, as for the released top (its grid is unchanged); written by
# scripts/bump_sources.py from the bumps of placement; do not edit.
[power.sources]
VDD = [
    ["M9", 490.28, 3.08], ["M9", 490.28, 7.08], ["M9", 490.28, 11.08], ["M9", 490.28, 15.08], ["M9", 490.28, 19.08],
    ["M9", 490.28, 43.08], ["M9", 490.28, 47.08], ["M9", 490.28, 51.08], ["M9", 490.28, 55.08], ["M9", 490.28, 59.08],
    ["M9", 490.28, 83.08], ["M9", 490.28, 87.08], ["M9", 490.28, 91.08], ["M9", 490.28, 95.08], ["M9", 490.28, 99.08],
    ["M9", 490.28, 123.08], ["M9", 490.28, 127.08], ["M9", 490.28, 131.08], ["M9", 490.28, 135.08], ["M9", 490.28, 139.08],
    ["M9", 490.28, 163.08], ["M9", 490.28, 167.08], ["M9", 490.28, 171.08], ["M9", 490.28, 175.08], ["M9", 490.28, 179.08],
    ["M9", 490.28, 203.08], ["M9", 490.28, 207.08], ["M9", 490.28, 211.08], ["M9", 490.28, 215.08], ["M9", 490.28, 219.08],
    ["M9", 490.28, 243.08], ["M9", 490.28, 247.08], ["M9", 490.28, 251.08], ["M9", 490.28, 255.08], ["M9", 490.28, 258.12],
    ["M9", 450.28, 3.08], ["M9", 450.28, 7.08], ["M9", 450.28, 11.08], ["M9", 450.28, 15.08], ["M9", 450.28, 19.08],
    ["M9", 450.28, 43.08], ["M9", 450.28, 47.08], ["M9", 450.28, 51.08], ["M9", 450.28, 55.08], ["M9", 450.28, 59.08],
    ["M9", 450.28, 83.08], ["M9", 450.28, 87.08], ["M9", 450.28, 91.08], ["M9", 450.28, 95.08], ["M9", 450.28, 99.08],
    ["M9", 450.28, 123.08], ["M9", 450.28, 127.08], ["M9", 450.28, 131.08], ["M9", 450.28, 135.08], ["M9", 450.28, 139.08],
    ["M9", 450.28, 163.08], ["M9", 450.28, 167.08], ["M9", 450.28, 171.08], ["M9", 450.28, 175.08], ["M9", 450.28, 179.08],
    ["M9", 450.28, 203.08], ["M9", 450.28, 207.08], ["M9", 450.28, 211.08], ["M9", 450.28, 215.08], ["M9", 450.28, 219.08],
    ["M9", 450.28, 243.08], ["M9", 450.28, 247.08], ["M9", 450.28, 251.08], ["M9", 450.28, 255.08], ["M9", 450.28, 258.12],
    ["M9", 410.28, 3.08], ["M9", 410.28, 7.08], ["M9", 410.28, 11.08], ["M9", 410.28, 15.08], ["M9", 410.28, 19.08],
    ["M9", 410.28, 43.08], ["M9", 410.28, 47.08], ["M9", 410.28, 51.08], ["M9", 410.28, 55.08], ["M9", 410.28, 59.08],
    ["M9", 410.28, 83.08], ["M9", 410.28, 87.08], ["M9", 410.28, 91.08], ["M9", 410.28, 95.08], ["M9", 410.28, 99.08],
    ["M9", 410.28, 123.08], ["M9", 410.28, 127.08], ["M9", 410.28, 131.08], ["M9", 410.28, 135.08], ["M9", 410.28, 139.08],
    ["M9", 410.28, 163.08], ["M9", 410.28, 167.08], ["M9", 410.28, 171.08], ["M9", 410.28, 175.08], ["M9", 410.28, 179.08],
    ["M9", 410.28, 203.08], ["M9", 410.28, 207.08], ["M9", 410.28, 211.08], ["M9", 410.28, 215.08], ["M9", 410.28, 219.08],
    ["M9", 410.28, 243.08], ["M9", 410.28, 247.08], ["M9", 410.28, 251.08], ["M9", 410.28, 255.08], ["M9", 410.28, 258.12],
    ["M9", 370.28, 3.08], ["M9", 370.28, 7.08], ["M9", 370.28, 11.08], ["M9", 370.28, 15.08], ["M9", 370.28, 19.08],
    ["M9", 370.28, 43.08], ["M9", 370.28, 47.08], ["M9", 370.28, 51.08], ["M9", 370.28, 55.08], ["M9", 370.28, 59.08],
    ["M9", 370.28, 83.08], ["M9", 370.28, 87.08], ["M9", 370.28, 91.08], ["M9", 370.28, 95.08], ["M9", 370.28, 99.08],
    ["M9", 370.28, 123.08], ["M9", 370.28, 127.08], ["M9", 370.28, 131.08], ["M9", 370.28, 135.08], ["M9", 370.28, 139.08],
    ["M9", 370.28, 163.08], ["M9", 370.28, 167.08], ["M9", 370.28, 171.08], ["M9", 370.28, 175.08], ["M9", 370.28, 179.08],
    ["M9", 370.28, 203.08], ["M9", 370.28, 207.08], ["M9", 370.28, 211.08], ["M9", 370.28, 215.08], ["M9", 370.28, 219.08],
    ["M9", 370.28, 243.08], ["M9", 370.28, 247.08], ["M9", 370.28, 251.08], ["M9", 370.28, 255.08], ["M9", 370.28, 258.12],
    ["M9", 330.28, 3.08], ["M9", 330.28, 7.08], ["M9", 330.28, 11.08], ["M9", 330.28, 15.08], ["M9", 330.28, 19.08],
    ["M9", 330.28, 43.08], ["M9", 330.28, 47.08], ["M9", 330.28, 51.08], ["M9", 330.28, 55.08], ["M9", 330.28, 59.08],
    ["M9", 330.28, 83.08], ["M9", 330.28, 87.08], ["M9", 330.28, 91.08], ["M9", 330.28, 95.08], ["M9", 330.28, 99.08],
    ["M9", 330.28, 123.08], ["M9", 330.28, 127.08], ["M9", 330.28, 131.08], ["M9", 330.28, 135.08], ["M9", 330.28, 139.08],
    ["M9", 330.28, 163.08], ["M9", 330.28, 167.08], ["M9", 330.28, 171.08], ["M9", 330.28, 175.08], ["M9", 330.28, 179.08],
    ["M9", 330.28, 203.08], ["M9", 330.28, 207.08], ["M9", 330.28, 211.08], ["M9", 330.28, 215.08], ["M9", 330.28, 219.08],
    ["M9", 330.28, 243.08], ["M9", 330.28, 247.08], ["M9", 330.28, 251.08], ["M9", 330.28, 255.08], ["M9", 330.28, 258.12],
    ["M9", 290.28, 3.08], ["M9", 290.28, 7.08], ["M9", 290.28, 11.08], ["M9", 290.28, 15.08], ["M9", 290.28, 19.08],
    ["M9", 290.28, 43.08], ["M9", 290.28, 47.08], ["M9", 290.28, 51.08], ["M9", 290.28, 55.08], ["M9", 290.28, 59.08],
    ["M9", 290.28, 83.08], ["M9", 290.28, 87.08], ["M9", 290.28, 91.08], ["M9", 290.28, 95.08], ["M9", 290.28, 99.08],
    ["M9", 290.28, 123.08], ["M9", 290.28, 127.08], ["M9", 290.28, 131.08], ["M9", 290.28, 135.08], ["M9", 290.28, 139.08],
    ["M9", 290.28, 163.08], ["M9", 290.28, 167.08], ["M9", 290.28, 171.08], ["M9", 290.28, 175.08], ["M9", 290.28, 179.08],
    ["M9", 290.28, 203.08], ["M9", 290.28, 207.08], ["M9", 290.28, 211.08], ["M9", 290.28, 215.08], ["M9", 290.28, 219.08],
    ["M9", 290.28, 243.08], ["M9", 290.28, 247.08], ["M9", 290.28, 251.08], ["M9", 290.28, 255.08], ["M9", 290.28, 258.12],
    ["M9", 250.28, 3.08], ["M9", 250.28, 7.08], ["M9", 250.28, 11.08], ["M9", 250.28, 15.08], ["M9", 250.28, 19.08],
    ["M9", 250.28, 43.08], ["M9", 250.28, 47.08], ["M9", 250.28, 51.08], ["M9", 250.28, 55.08], ["M9", 250.28, 59.08],
    ["M9", 250.28, 83.08], ["M9", 250.28, 87.08], ["M9", 250.28, 91.08], ["M9", 250.28, 95.08], ["M9", 250.28, 99.08],
    ["M9", 250.28, 123.08], ["M9", 250.28, 127.08], ["M9", 250.28, 131.08], ["M9", 250.28, 135.08], ["M9", 250.28, 139.08],
    ["M9", 250.28, 163.08], ["M9", 250.28, 167.08], ["M9", 250.28, 171.08], ["M9", 250.28, 175.08], ["M9", 250.28, 179.08],
    ["M9", 250.28, 203.08], ["M9", 250.28, 207.08], ["M9", 250.28, 211.08], ["M9", 250.28, 215.08], ["M9", 250.28, 219.08],
    ["M9", 250.28, 243.08], ["M9", 250.28, 247.08], ["M9", 250.28, 251.08], ["M9", 250.28, 255.08], ["M9", 250.28, 258.12],
    ["M9", 210.28, 3.08], ["M9", 210.28, 7.08], ["M9", 210.28, 11.08], ["M9", 210.28, 15.08], ["M9", 210.28, 19.08],
    ["M9", 210.28, 43.08], ["M9", 210.28, 47.08], ["M9", 210.28, 51.08], ["M9", 210.28, 55.08], ["M9", 210.28, 59.08],
    ["M9", 210.28, 83.08], ["M9", 210.28, 87.08], ["M9", 210.28, 91.08], ["M9", 210.28, 95.08], ["M9", 210.28, 99.08],
    ["M9", 210.28, 123.08], ["M9", 210.28, 127.08], ["M9", 210.28, 131.08], ["M9", 210.28, 135.08], ["M9", 210.28, 139.08],
    ["M9", 210.28, 163.08], ["M9", 210.28, 167.08], ["M9", 210.28, 171.08], ["M9", 210.28, 175.08], ["M9", 210.28, 179.08],
    ["M9", 210.28, 203.08], ["M9", 210.28, 207.08], ["M9", 210.28, 211.08], ["M9", 210.28, 215.08], ["M9", 210.28, 219.08],
    ["M9", 210.28, 243.08], ["M9", 210.28, 247.08], ["M9", 210.28, 251.08], ["M9", 210.28, 255.08], ["M9", 210.28, 258.12],
    ["M9", 170.28, 3.08], ["M9", 170.28, 7.08], ["M9", 170.28, 11.08], ["M9", 170.28, 15.08], ["M9", 170.28, 19.08],
    ["M9", 170.28, 43.08], ["M9", 170.28, 47.08], ["M9", 170.28, 51.08], ["M9", 170.28, 55.08], ["M9", 170.28, 59.08],
    ["M9", 170.28, 83.08], ["M9", 170.28, 87.08], ["M9", 170.28, 91.08], ["M9", 170.28, 95.08], ["M9", 170.28, 99.08],
    ["M9", 170.28, 123.08], ["M9", 170.28, 127.08], ["M9", 170.28, 131.08], ["M9", 170.28, 135.08], ["M9", 170.28, 139.08],
    ["M9", 170.28, 163.08], ["M9", 170.28, 167.08], ["M9", 170.28, 171.08], ["M9", 170.28, 175.08], ["M9", 170.28, 179.08],
    ["M9", 170.28, 203.08], ["M9", 170.28, 207.08], ["M9", 170.28, 211.08], ["M9", 170.28, 215.08], ["M9", 170.28, 219.08],
    ["M9", 170.28, 243.08], ["M9", 170.28, 247.08], ["M9", 170.28, 251.08], ["M9", 170.28, 255.08], ["M9", 170.28, 258.12],
    ["M9", 130.28, 3.08], ["M9", 130.28, 7.08], ["M9", 130.28, 11.08], ["M9", 130.28, 15.08], ["M9", 130.28, 19.08],
    ["M9", 130.28, 43.08], ["M9", 130.28, 47.08], ["M9", 130.28, 51.08], ["M9", 130.28, 55.08], ["M9", 130.28, 59.08],
    ["M9", 130.28, 83.08], ["M9", 130.28, 87.08], ["M9", 130.28, 91.08], ["M9", 130.28, 95.08], ["M9", 130.28, 99.08],
    ["M9", 130.28, 123.08], ["M9", 130.28, 127.08], ["M9", 130.28, 131.08], ["M9", 130.28, 135.08], ["M9", 130.28, 139.08],
    ["M9", 130.28, 163.08], ["M9", 130.28, 167.08], ["M9", 130.28, 171.08], ["M9", 130.28, 175.08], ["M9", 130.28, 179.08],
    ["M9", 130.28, 203.08], ["M9", 130.28, 207.08], ["M9", 130.28, 211.08], ["M9", 130.28, 215.08], ["M9", 130.28, 219.08],
    ["M9", 130.28, 243.08], ["M9", 130.28, 247.08], ["M9", 130.28, 251.08], ["M9", 130.28, 255.08], ["M9", 130.28, 258.12],
    ["M9", 90.28, 3.08], ["M9", 90.28, 7.08], ["M9", 90.28, 11.08], ["M9", 90.28, 15.08], ["M9", 90.28, 19.08],
    ["M9", 90.28, 43.08], ["M9", 90.28, 47.08], ["M9", 90.28, 51.08], ["M9", 90.28, 55.08], ["M9", 90.28, 59.08],
    ["M9", 90.28, 83.08], ["M9", 90.28, 87.08], ["M9", 90.28, 91.08], ["M9", 90.28, 95.08], ["M9", 90.28, 99.08],
    ["M9", 90.28, 123.08], ["M9", 90.28, 127.08], ["M9", 90.28, 131.08], ["M9", 90.28, 135.08], ["M9", 90.28, 139.08],
    ["M9", 90.28, 163.08], ["M9", 90.28, 167.08], ["M9", 90.28, 171.08], ["M9", 90.28, 175.08], ["M9", 90.28, 179.08],
    ["M9", 90.28, 203.08], ["M9", 90.28, 207.08], ["M9", 90.28, 211.08], ["M9", 90.28, 215.08], ["M9", 90.28, 219.08],
    ["M9", 90.28, 243.08], ["M9", 90.28, 247.08], ["M9", 90.28, 251.08], ["M9", 90.28, 255.08], ["M9", 90.28, 258.12],
    ["M9", 50.28, 3.08], ["M9", 50.28, 7.08], ["M9", 50.28, 11.08], ["M9", 50.28, 15.08], ["M9", 50.28, 19.08],
    ["M9", 50.28, 43.08], ["M9", 50.28, 47.08], ["M9", 50.28, 51.08], ["M9", 50.28, 55.08], ["M9", 50.28, 59.08],
    ["M9", 50.28, 83.08], ["M9", 50.28, 87.08], ["M9", 50.28, 91.08], ["M9", 50.28, 95.08], ["M9", 50.28, 99.08],
    ["M9", 50.28, 123.08], ["M9", 50.28, 127.08], ["M9", 50.28, 131.08], ["M9", 50.28, 135.08], ["M9", 50.28, 139.08],
    ["M9", 50.28, 163.08], ["M9", 50.28, 167.08], ["M9", 50.28, 171.08], ["M9", 50.28, 175.08], ["M9", 50.28, 179.08],
    ["M9", 50.28, 203.08], ["M9", 50.28, 207.08], ["M9", 50.28, 211.08], ["M9", 50.28, 215.08], ["M9", 50.28, 219.08],
    ["M9", 50.28, 243.08], ["M9", 50.28, 247.08], ["M9", 50.28, 251.08], ["M9", 50.28, 255.08], ["M9", 50.28, 258.12],
    ["M9", 10.28, 3.08], ["M9", 10.28, 7.08], ["M9", 10.28, 11.08], ["M9", 10.28, 15.08], ["M9", 10.28, 19.08],
    ["M9", 10.28, 43.08], ["M9", 10.28, 47.08], ["M9", 10.28, 51.08], ["M9", 10.28, 55.08], ["M9", 10.28, 59.08],
    ["M9", 10.28, 83.08], ["M9", 10.28, 87.08], ["M9", 10.28, 91.08], ["M9", 10.28, 95.08], ["M9", 10.28, 99.08],
    ["M9", 10.28, 123.08], ["M9", 10.28, 127.08], ["M9", 10.28, 131.08], ["M9", 10.28, 135.08], ["M9", 10.28, 139.08],
    ["M9", 10.28, 163.08], ["M9", 10.28, 167.08], ["M9", 10.28, 171.08], ["M9", 10.28, 175.08], ["M9", 10.28, 179.08],
    ["M9", 10.28, 203.08], ["M9", 10.28, 207.08], ["M9", 10.28, 211.08], ["M9", 10.28, 215.08], ["M9", 10.28, 219.08],
    ["M9", 10.28, 243.08], ["M9", 10.28, 247.08], ["M9", 10.28, 251.08], ["M9", 10.28, 255.08], ["M9", 10.28, 258.12],
]
VSS = [
    ["M9", 510.28, 23.08], ["M9", 510.28, 27.08], ["M9", 510.28, 31.08], ["M9", 510.28, 35.08], ["M9", 510.28, 39.08],
    ["M9", 510.28, 63.08], ["M9", 510.28, 67.08], ["M9", 510.28, 71.08], ["M9", 510.28, 75.08], ["M9", 510.28, 79.08],
    ["M9", 510.28, 103.08], ["M9", 510.28, 107.08], ["M9", 510.28, 111.08], ["M9", 510.28, 115.08], ["M9", 510.28, 119.08],
    ["M9", 510.28, 143.08], ["M9", 510.28, 147.08], ["M9", 510.28, 151.08], ["M9", 510.28, 155.08], ["M9", 510.28, 159.08],
    ["M9", 510.28, 183.08], ["M9", 510.28, 187.08], ["M9", 510.28, 191.08], ["M9", 510.28, 195.08], ["M9", 510.28, 199.08],
    ["M9", 510.28, 223.08], ["M9", 510.28, 227.08], ["M9", 510.28, 231.08], ["M9", 510.28, 235.08], ["M9", 510.28, 239.08],
    ["M9", 470.28, 23.08], ["M9", 470.28, 27.08], ["M9", 470.28, 31.08], ["M9", 470.28, 35.08], ["M9", 470.28, 39.08],
    ["M9", 470.28, 63.08], ["M9", 470.28, 67.08], ["M9", 470.28, 71.08], ["M9", 470.28, 75.08], ["M9", 470.28, 79.08],
    ["M9", 470.28, 103.08], ["M9", 470.28, 107.08], ["M9", 470.28, 111.08], ["M9", 470.28, 115.08], ["M9", 470.28, 119.08],
    ["M9", 470.28, 143.08], ["M9", 470.28, 147.08], ["M9", 470.28, 151.08], ["M9", 470.28, 155.08], ["M9", 470.28, 159.08],
    ["M9", 470.28, 183.08], ["M9", 470.28, 187.08], ["M9", 470.28, 191.08], ["M9", 470.28, 195.08], ["M9", 470.28, 199.08],
    ["M9", 470.28, 223.08], ["M9", 470.28, 227.08], ["M9", 470.28, 231.08], ["M9", 470.28, 235.08], ["M9", 470.28, 239.08],
    ["M9", 430.28, 23.08], ["M9", 430.28, 27.08], ["M9", 430.28, 31.08], ["M9", 430.28, 35.08], ["M9", 430.28, 39.08],
    ["M9", 430.28, 63.08], ["M9", 430.28, 67.08], ["M9", 430.28, 71.08], ["M9", 430.28, 75.08], ["M9", 430.28, 79.08],
    ["M9", 430.28, 103.08], ["M9", 430.28, 107.08], ["M9", 430.28, 111.08], ["M9", 430.28, 115.08], ["M9", 430.28, 119.08],
    ["M9", 430.28, 143.08], ["M9", 430.28, 147.08], ["M9", 430.28, 151.08], ["M9", 430.28, 155.08], ["M9", 430.28, 159.08],
    ["M9", 430.28, 183.08], ["M9", 430.28, 187.08], ["M9", 430.28, 191.08], ["M9", 430.28, 195.08], ["M9", 430.28, 199.08],
    ["M9", 430.28, 223.08], ["M9", 430.28, 227.08], ["M9", 430.28, 231.08], ["M9", 430.28, 235.08], ["M9", 430.28, 239.08],
    ["M9", 390.28, 23.08], ["M9", 390.28, 27.08], ["M9", 390.28, 31.08], ["M9", 390.28, 35.08], ["M9", 390.28, 39.08],
    ["M9", 390.28, 63.08], ["M9", 390.28, 67.08], ["M9", 390.28, 71.08], ["M9", 390.28, 75.08], ["M9", 390.28, 79.08],
    ["M9", 390.28, 103.08], ["M9", 390.28, 107.08], ["M9", 390.28, 111.08], ["M9", 390.28, 115.08], ["M9", 390.28, 119.08],
    ["M9", 390.28, 143.08], ["M9", 390.28, 147.08], ["M9", 390.28, 151.08], ["M9", 390.28, 155.08], ["M9", 390.28, 159.08],
    ["M9", 390.28, 183.08], ["M9", 390.28, 187.08], ["M9", 390.28, 191.08], ["M9", 390.28, 195.08], ["M9", 390.28, 199.08],
    ["M9", 390.28, 223.08], ["M9", 390.28, 227.08], ["M9", 390.28, 231.08], ["M9", 390.28, 235.08], ["M9", 390.28, 239.08],
    ["M9", 350.28, 23.08], ["M9", 350.28, 27.08], ["M9", 350.28, 31.08], ["M9", 350.28, 35.08], ["M9", 350.28, 39.08],
    ["M9", 350.28, 63.08], ["M9", 350.28, 67.08], ["M9", 350.28, 71.08], ["M9", 350.28, 75.08], ["M9", 350.28, 79.08],
    ["M9", 350.28, 103.08], ["M9", 350.28, 107.08], ["M9", 350.28, 111.08], ["M9", 350.28, 115.08], ["M9", 350.28, 119.08],
    ["M9", 350.28, 143.08], ["M9", 350.28, 147.08], ["M9", 350.28, 151.08], ["M9", 350.28, 155.08], ["M9", 350.28, 159.08],
    ["M9", 350.28, 183.08], ["M9", 350.28, 187.08], ["M9", 350.28, 191.08], ["M9", 350.28, 195.08], ["M9", 350.28, 199.08],
    ["M9", 350.28, 223.08], ["M9", 350.28, 227.08], ["M9", 350.28, 231.08], ["M9", 350.28, 235.08], ["M9", 350.28, 239.08],
    ["M9", 310.28, 23.08], ["M9", 310.28, 27.08], ["M9", 310.28, 31.08], ["M9", 310.28, 35.08], ["M9", 310.28, 39.08],
    ["M9", 310.28, 63.08], ["M9", 310.28, 67.08], ["M9", 310.28, 71.08], ["M9", 310.28, 75.08], ["M9", 310.28, 79.08],
    ["M9", 310.28, 103.08], ["M9", 310.28, 107.08], ["M9", 310.28, 111.08], ["M9", 310.28, 115.08], ["M9", 310.28, 119.08],
    ["M9", 310.28, 143.08], ["M9", 310.28, 147.08], ["M9", 310.28, 151.08], ["M9", 310.28, 155.08], ["M9", 310.28, 159.08],
    ["M9", 310.28, 183.08], ["M9", 310.28, 187.08], ["M9", 310.28, 191.08], ["M9", 310.28, 195.08], ["M9", 310.28, 199.08],
    ["M9", 310.28, 223.08], ["M9", 310.28, 227.08], ["M9", 310.28, 231.08], ["M9", 310.28, 235.08], ["M9", 310.28, 239.08],
    ["M9", 270.28, 23.08], ["M9", 270.28, 27.08], ["M9", 270.28, 31.08], ["M9", 270.28, 35.08], ["M9", 270.28, 39.08],
    ["M9", 270.28, 63.08], ["M9", 270.28, 67.08], ["M9", 270.28, 71.08], ["M9", 270.28, 75.08], ["M9", 270.28, 79.08],
    ["M9", 270.28, 103.08], ["M9", 270.28, 107.08], ["M9", 270.28, 111.08], ["M9", 270.28, 115.08], ["M9", 270.28, 119.08],
    ["M9", 270.28, 143.08], ["M9", 270.28, 147.08], ["M9", 270.28, 151.08], ["M9", 270.28, 155.08], ["M9", 270.28, 159.08],
    ["M9", 270.28, 183.08], ["M9", 270.28, 187.08], ["M9", 270.28, 191.08], ["M9", 270.28, 195.08], ["M9", 270.28, 199.08],
    ["M9", 270.28, 223.08], ["M9", 270.28, 227.08], ["M9", 270.28, 231.08], ["M9", 270.28, 235.08], ["M9", 270.28, 239.08],
    ["M9", 230.28, 23.08], ["M9", 230.28, 27.08], ["M9", 230.28, 31.08], ["M9", 230.28, 35.08], ["M9", 230.28, 39.08],
    ["M9", 230.28, 63.08], ["M9", 230.28, 67.08], ["M9", 230.28, 71.08], ["M9", 230.28, 75.08], ["M9", 230.28, 79.08],
    ["M9", 230.28, 103.08], ["M9", 230.28, 107.08], ["M9", 230.28, 111.08], ["M9", 230.28, 115.08], ["M9", 230.28, 119.08],
    ["M9", 230.28, 143.08], ["M9", 230.28, 147.08], ["M9", 230.28, 151.08], ["M9", 230.28, 155.08], ["M9", 230.28, 159.08],
    ["M9", 230.28, 183.08], ["M9", 230.28, 187.08], ["M9", 230.28, 191.08], ["M9", 230.28, 195.08], ["M9", 230.28, 199.08],
    ["M9", 230.28, 223.08], ["M9", 230.28, 227.08], ["M9", 230.28, 231.08], ["M9", 230.28, 235.08], ["M9", 230.28, 239.08],
    ["M9", 190.28, 23.08], ["M9", 190.28, 27.08], ["M9", 190.28, 31.08], ["M9", 190.28, 35.08], ["M9", 190.28, 39.08],
    ["M9", 190.28, 63.08], ["M9", 190.28, 67.08], ["M9", 190.28, 71.08], ["M9", 190.28, 75.08], ["M9", 190.28, 79.08],
    ["M9", 190.28, 103.08], ["M9", 190.28, 107.08], ["M9", 190.28, 111.08], ["M9", 190.28, 115.08], ["M9", 190.28, 119.08],
    ["M9", 190.28, 143.08], ["M9", 190.28, 147.08], ["M9", 190.28, 151.08], ["M9", 190.28, 155.08], ["M9", 190.28, 159.08],
    ["M9", 190.28, 183.08], ["M9", 190.28, 187.08], ["M9", 190.28, 191.08], ["M9", 190.28, 195.08], ["M9", 190.28, 199.08],
    ["M9", 190.28, 223.08], ["M9", 190.28, 227.08], ["M9", 190.28, 231.08], ["M9", 190.28, 235.08], ["M9", 190.28, 239.08],
    ["M9", 150.28, 23.08], ["M9", 150.28, 27.08], ["M9", 150.28, 31.08], ["M9", 150.28, 35.08], ["M9", 150.28, 39.08],
    ["M9", 150.28, 63.08], ["M9", 150.28, 67.08], ["M9", 150.28, 71.08], ["M9", 150.28, 75.08], ["M9", 150.28, 79.08],
    ["M9", 150.28, 103.08], ["M9", 150.28, 107.08], ["M9", 150.28, 111.08], ["M9", 150.28, 115.08], ["M9", 150.28, 119.08],
    ["M9", 150.28, 143.08], ["M9", 150.28, 147.08], ["M9", 150.28, 151.08], ["M9", 150.28, 155.08], ["M9", 150.28, 159.08],
    ["M9", 150.28, 183.08], ["M9", 150.28, 187.08], ["M9", 150.28, 191.08], ["M9", 150.28, 195.08], ["M9", 150.28, 199.08],
    ["M9", 150.28, 223.08], ["M9", 150.28, 227.08], ["M9", 150.28, 231.08], ["M9", 150.28, 235.08], ["M9", 150.28, 239.08],
    ["M9", 110.28, 23.08], ["M9", 110.28, 27.08], ["M9", 110.28, 31.08], ["M9", 110.28, 35.08], ["M9", 110.28, 39.08],
    ["M9", 110.28, 63.08], ["M9", 110.28, 67.08], ["M9", 110.28, 71.08], ["M9", 110.28, 75.08], ["M9", 110.28, 79.08],
    ["M9", 110.28, 103.08], ["M9", 110.28, 107.08], ["M9", 110.28, 111.08], ["M9", 110.28, 115.08], ["M9", 110.28, 119.08],
    ["M9", 110.28, 143.08], ["M9", 110.28, 147.08], ["M9", 110.28, 151.08], ["M9", 110.28, 155.08], ["M9", 110.28, 159.08],
    ["M9", 110.28, 183.08], ["M9", 110.28, 187.08], ["M9", 110.28, 191.08], ["M9", 110.28, 195.08], ["M9", 110.28, 199.08],
    ["M9", 110.28, 223.08], ["M9", 110.28, 227.08], ["M9", 110.28, 231.08], ["M9", 110.28, 235.08], ["M9", 110.28, 239.08],
    ["M9", 70.28, 23.08], ["M9", 70.28, 27.08], ["M9", 70.28, 31.08], ["M9", 70.28, 35.08], ["M9", 70.28, 39.08],
    ["M9", 70.28, 63.08], ["M9", 70.28, 67.08], ["M9", 70.28, 71.08], ["M9", 70.28, 75.08], ["M9", 70.28, 79.08],
    ["M9", 70.28, 103.08], ["M9", 70.28, 107.08], ["M9", 70.28, 111.08], ["M9", 70.28, 115.08], ["M9", 70.28, 119.08],
    ["M9", 70.28, 143.08], ["M9", 70.28, 147.08], ["M9", 70.28, 151.08], ["M9", 70.28, 155.08], ["M9", 70.28, 159.08],
    ["M9", 70.28, 183.08], ["M9", 70.28, 187.08], ["M9", 70.28, 191.08], ["M9", 70.28, 195.08], ["M9", 70.28, 199.08],
    ["M9", 70.28, 223.08], ["M9", 70.28, 227.08], ["M9", 70.28, 231.08], ["M9", 70.28, 235.08], ["M9", 70.28, 239.08],
    ["M9", 30.28, 23.08], ["M9", 30.28, 27.08], ["M9", 30.28, 31.08], ["M9", 30.28, 35.08], ["M9", 30.28, 39.08],
    ["M9", 30.28, 63.08], ["M9", 30.28, 67.08], ["M9", 30.28, 71.08], ["M9", 30.28, 75.08], ["M9", 30.28, 79.08],
    ["M9", 30.28, 103.08], ["M9", 30.28, 107.08], ["M9", 30.28, 111.08], ["M9", 30.28, 115.08], ["M9", 30.28, 119.08],
    ["M9", 30.28, 143.08], ["M9", 30.28, 147.08], ["M9", 30.28, 151.08], ["M9", 30.28, 155.08], ["M9", 30.28, 159.08],
    ["M9", 30.28, 183.08], ["M9", 30.28, 187.08], ["M9", 30.28, 191.08], ["M9", 30.28, 195.08], ["M9", 30.28, 199.08],
    ["M9", 30.28, 223.08], ["M9", 30.28, 227.08], ["M9", 30.28, 231.08], ["M9", 30.28, 235.08], ["M9", 30.28, 239.08],
]
# End of the feed points.

# Hand-off constraints, committed under handoff/ by make top-handoff-update
[[rebuilt]]
committed = "handoff/lbt_top_*.sdc"
built = "build/lbt_top/handoff/lbt_top_*.sdc"

# Planted faults, in the patched copy of the RTL that the ECO's bench reads
[[fault]]
name = "r3_two_beat_packet"
build = "python3 tests/faults/eco_plant.py r3_two_beat_packet"
fails = "bench:run/test=acceptance"

[[fault]]
name = "s1_pause_ignores_scan"
build = "python3 tests/faults/eco_plant.py s1_pause_ignores_scan"
fails = "bench:run/test=rewrite"

[[fault]]
name = "stream_ignores_announce"
build = "python3 tests/faults/eco_plant.py stream_ignores_announce"
fails = "bench:run/test=core_reset"

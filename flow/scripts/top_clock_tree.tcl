# Top clock tree: core_clk and ring_clk to the top's registers and the partitions' clock pins,
# then setup and hold repair at the slow and fast corners

set both_corners 1
source flow/scripts/open.tcl
source flow/scripts/top_views.tcl
source flow/scripts/top_report.tcl
source flow/scripts/top_clock_balance.tcl
source flow/scripts/top_strip_clock.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layers $clock_wire_layers

# The partitions' clock pins are sinks with the internal latency of their Liberty views, so the
# builder brings them in early by that much and their registers line up with the top's.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr none

# The west strip's own tree
build_strip_clock_tree
detailed_placement

# Constraints behind the tree
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
top_stage_report 5_1_cts_tree

# Port registers in level
balance_port_registers placement

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
top_stage_report 5_1_cts
report_cts -out_file $build/reports/5_1_cts_tree.txt

source flow/scripts/checkpoint.tcl

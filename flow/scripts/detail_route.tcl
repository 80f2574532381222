# Detailed route, and timing repair on extracted wires where the routed design misses

set both_corners 1
source flow/scripts/open.tcl
source flow/scripts/timing_report.tcl
source flow/scripts/post_cts.tcl
set reports $build/reports
file mkdir $reports

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/8_route_drc.rpt

# Repair on extracted wires, only where the routed design misses
extract_parasitics -ext_model_file $kit(rcx_rules) -for_timing
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 1e-12 * $hold_margin} {
    source tools/hooks/routed_repair.tcl
}
set drc_report $reports/8_route_drc.rpt
source tools/hooks/route_check.tcl

source flow/scripts/checkpoint.tcl

extract_parasitics -ext_model_file $kit(rcx_rules) -for_timing
stage_report 8_route

# Top detailed route, and the timing of the extracted wires

set both_corners 1
set ::clock_tree_built 1
source flow/scripts/open.tcl
source flow/scripts/top_views.tcl
source flow/scripts/top_report.tcl
source flow/scripts/top_route_guards.tcl
set reports $build/reports
file mkdir $reports

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/5_3_route_drc.rpt
remove_route_guards
set drc_file [open $reports/5_3_route_drc.rpt]
set drc_count [regexp -all {violation type} [read $drc_file]]
close $drc_file
puts "top route: $drc_count router DRC violations"

source flow/scripts/checkpoint.tcl

extract_parasitics -ext_model_file $kit(rcx_rules) -for_timing
top_stage_report 5_3_route

# Global route on M2 to M5, antenna check, and timing repair on the routes at both corners

set both_corners 1
source flow/scripts/open.tcl
source flow/scripts/timing_report.tcl
source flow/scripts/post_cts.tcl
source flow/scripts/stage_figures.tcl
set reports $build/reports
file mkdir $reports

set_routing_layers -signal $signal_layers -clock $clock_layers
tee -variable route_text {global_route -verbose -congestion_report_file $reports/7_grt_congestion.rpt}

# ASAP7's technology LEF has no antenna rules and the library no diode, so there is nothing for
# repair_antennas to do. The count is kept in the reports all the same.
check_antennas -report_file $reports/7_grt_antennas.txt

# Repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
tee -append -variable route_text {global_route -end_incremental -verbose -congestion_report_file $reports/7_grt_congestion_repaired.rpt}

estimate_parasitics -global_routing
stage_report 7_grt

# The final stage carries the overflow of the last route into its own figures.
append_figures $reports/7_grt_summary.txt [list overflow [route_overflow $route_text]]

source flow/scripts/checkpoint.tcl

# Top global route on M1 to M7, with the partitions' layers closed over them, and timing repair
# on the routes at both corners

set both_corners 1
set ::clock_tree_built 1
source flow/scripts/open.tcl
source flow/scripts/top_views.tcl
source flow/scripts/top_report.tcl
source flow/scripts/top_clock_balance.tcl
source flow/scripts/top_strip_clock.tcl
source flow/scripts/stage_figures.tcl
set reports $build/reports
file mkdir $reports

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# Partitions closed to the top's lower layers; the keep-out is closed by the floorplan
source flow/scripts/top_route_guards.tcl
add_route_guards

tee -variable route_text {global_route -verbose -congestion_report_file $reports/5_2_grt_congestion.rpt}

# ASAP7's technology LEF has no antenna rules, so the check is kept as a count only.
check_antennas -report_file $reports/5_2_grt_antennas.txt

estimate_parasitics -global_routing
top_stage_report 5_2_grt_routed

# Repair on the global routes
# No repair_design here: on these routes it buffers nearly every net over the partitions for
# sharper edges, which no limit asks for (9,011 buffers, and setup fell to -204 ps at
# u_sb0/ctl_snap). Slew, load and fanout are reported below and held in the route stage's report.
global_route -start_incremental
balance_port_registers global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
check_placement -verbose
tee -append -variable route_text {global_route -end_incremental -verbose -congestion_report_file $reports/5_2_grt_congestion_repaired.rpt}

estimate_parasitics -global_routing
top_stage_report 5_2_grt

# The final stage carries the overflow of the last route into its own figures.
append_figures $reports/5_2_grt_summary.txt [list overflow [route_overflow $route_text]]

source flow/scripts/checkpoint.tcl

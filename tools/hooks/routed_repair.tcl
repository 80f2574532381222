# Timing repair on a routed design, with laypnr's own command. Sourced by detail_route.tcl
# only where the routed design misses setup, or hold by less than the margin.
repair_routed_timing -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $kit(rcx_rules)] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]

# Hand-off netlist and constraints of the final layout, in functional mode

source flow/scripts/open.tcl

set ::sdc_mode func
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $::env(FLOW_SPEF)

set out_dir $::env(FLOW_OUT)
file mkdir $out_dir
write_verilog $out_dir/$level.v
write_sdc $out_dir/$level.sdc

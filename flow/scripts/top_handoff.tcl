# Top hand-off netlist and constraints of the final layout, one session for each mode

set ::clock_tree_built 1
source flow/scripts/open.tcl
read_spef $::env(FLOW_SPEF)

set mode $::env(SIGNOFF_MODE)
set out_dir $::env(FLOW_OUT)
file mkdir $out_dir
write_sdc $out_dir/${level}_$mode.sdc
if {$mode eq "func"} {
    write_verilog $out_dir/$level.v
}

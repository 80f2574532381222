# Abstract for the level above: a LEF and one timing view per corner

# Each corner runs in a session of its own, since with several corners loaded every view takes
# the slow corner's clock-to-output.
set level $::env(LEVEL)
set corner $::env(FLOW_CORNER)
set out_dir build/$level/abstract
file mkdir $out_dir

# Functional constraints without set_driving_cell, which the model would fold into every arc
set source [open constraints/$level.sdc]
set lines [split [read $source] \n]
close $source
set sdc_file $out_dir/${level}_views.sdc
set view [open $sdc_file w]
puts $view "set ::sdc_mode func"
foreach line $lines {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $view $line
    }
}
close $view

source flow/scripts/open.tcl

# Clocks through the built tree, and the routed wires as extracted in the final stage
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $::env(FLOW_SPEF)

write_timing_model -library_name ${level}_$corner -cell_name $level $out_dir/${level}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef $out_dir/$level.lef
}

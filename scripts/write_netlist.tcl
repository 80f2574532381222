# Verilog netlist of a layout checkpoint, for the equivalence and scan checks

source flow/scripts/open.tcl

# Taps, fillers and decaps have no function and no pins to compare.
set physical {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
        lappend physical $master
    }
}
set physical [lsort -unique $physical]

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "netlist: $::env(NETLIST_OUT) from $design_in"

# Top clock tree: core_clk and ring_clk to the top's registers and the partitions' clock pins,
# then setup and hold repair at the slow and fast corners

set both_corners 1
source flow/scripts/open.tcl
source flow/scripts/top_views.tcl
source flow/scripts/top_report.tcl
source flow/scripts/top_clock_balance.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layers $clock_wire_layers

# The partitions' clock pins are sinks with the internal latency of their Liberty views, so the
# builder brings them in early by that much and their registers line up with the top's.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr none

# Tree buffers of the west strip
# The strip is a region that keeps out every cell of no group, so the builder's buffers for the
# sample registers were legalized up to 90 um away, in the south margin, and the registers came
# 45 to 55 ps late. A tree buffer whose loads all lie in the strip's group joins it, from the
# leaves up, and goes back to the middle of its loads.
set strip [$block findGroup west_strip]
set members {}
foreach inst [$strip getInsts] {
    dict set members [$inst getName] 1
}
set joined 0
while 1 {
    set added 0
    foreach inst [$block getInsts] {
        if {[dict exists $members [$inst getName]] || ![string match clkbuf* [$inst getName]]} continue
        set output [[$inst findITerm Y] getNet]
        set xs {}
        set ys {}
        foreach iterm [$output getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {![dict exists $members [[$iterm getInst] getName]]} {
                set xs {}
                break
            }
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        if {![llength $xs]} continue
        $strip addInst $inst
        dict set members [$inst getName] 1
        $inst setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
            [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        incr added
    }
    if {!$added} break
    incr joined $added
}
detailed_placement
puts "clock tree: $joined tree buffers joined the west strip"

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

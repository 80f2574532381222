# Clock tree: core_clk and ring_clk trees, then setup and hold repair at the slow and fast corners

set both_corners 1
source flow/scripts/open.tcl
source flow/scripts/timing_report.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform prices clock wires at 51 ohm/um, but the trunks run on M5 (19 ohm/um).
set_wire_rc -clock -layer $clock_wire_layer

# The tree gets no non-default rules, since repair behind a ruled tree can stop with ODB-0445.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr none

source flow/scripts/post_cts.tcl
estimate_parasitics -placement

# Bank gates up the tree
# The builder balances each bank gate so that its two macros come out with the latest registers,
# and their 50 ps of input hold then costs a string of buffers on every address and data bit. A
# gate's clock input is moved up past the tree buffer that drives it for as long as that brings
# its macros nearer to sram_clock_lead ahead of the mean register arrival, over both corners.
set sinks [::clock_arrival::sinks core_clk]
set targets {}
foreach corner $repair_corners {
    dict set targets $corner [expr {[::clock_arrival::mean [dict get $sinks $corner]] - $sram_clock_lead}]
}
set gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set driver [[$pin getNet] getFirstOutput]
    while {$driver ne "NULL" && ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver eq "NULL"} {
        error "clock tree: no clock gate ahead of [$inst getName]"
    }
    dict lappend gates [$driver getInst] [$inst getName]/clk
}

proc iterm_pin {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Distance of a macro clock pin from its targets, summed over the corners, once shifted by the
# arrival difference from one pin to another
proc target_distance {pin from to} {
    global targets
    set distance 0.0
    dict for {corner target} $targets {
        set shift [expr {$to eq "" ? 0.0 : [pin_clock_arrival $to core_clk $corner] - [pin_clock_arrival $from core_clk $corner]}]
        set distance [expr {$distance + abs([pin_clock_arrival $pin core_clk $corner] + $shift - $target)}]
    }
    return $distance
}

dict for {gate macro_pins} $gates {
    set clock_pin [$gate findITerm CLK]
    set macro_pin [get_pins [lindex $macro_pins 0]]
    while 1 {
        set driver [[$clock_pin getNet] getFirstOutput]
        if {$driver eq "NULL"} break
        set parent [[$driver getInst] findITerm A]
        set from [iterm_pin $clock_pin]
        if {[target_distance $macro_pin $from [iterm_pin $parent]] >= [target_distance $macro_pin $from ""]} break
        $clock_pin disconnect
        $clock_pin connect [$parent getNet]
        estimate_parasitics -placement
    }
    puts [format "clock tree: %s on %s, %.1f ps from the targets" [$gate getName] [[$clock_pin getNet] getName] \
        [target_distance $macro_pin "" ""]]
}

# Repair behind the tree
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
stage_report 6_cts
report_cts -out_file $build/reports/6_cts_tree.txt

source flow/scripts/checkpoint.tcl

# Top ECO on the routed database: timing misses and router violations that routing left, mended
# by repair, small moves and incremental routing

# From here on the top is timed in sign-off's functional mode. The flow mode bounds the scan
# ports by set_max_delay alone, so their hold was never repaired (scan_in[49] to its first flop
# missed by 63.6 ps at the slow corner in the first sign-off); the scan flops' SI hold is checked
# in both sign-off modes alike.
set ::env(SIGNOFF_MODE) func
set both_corners 1
set ::clock_tree_built 1
source flow/scripts/open.tcl
source flow/scripts/top_views.tcl
source flow/scripts/top_report.tcl
source flow/scripts/top_route_guards.tcl
set reports $build/reports
file mkdir $reports

# Chain heads
# Sign-off read hold from the scan inputs into the first flop of each top chain up to 7.6 ps worse
# than this session did (scan_in[48] to u_sample_pipe.smp_data[717]/SI at the fast corner, after
# the ECO had closed it). Those flops are repaired against more hold uncertainty than the SDC's;
# it stays in this script and never goes into the SDC.
set heads {}
foreach pin [get_fanout -from [get_ports scan_in*] -endpoints_only -flat] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$inst getMaster] isBlock]} {
        lappend heads {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock == 1"]
    }
}

# Registers behind the inputs
# Sign-off read the other port paths up to 6 ps worse than this session (setup from scan_in[0]
# into u_sb0 at the slow corner, hold from cot_data[26] at the fast one), since it picks the
# reference register of the mean clock arrival at each corner apart. The registers behind the
# inputs are repaired against more hold uncertainty, and setup everywhere against a margin.
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni $port_budget_free} {
        lappend inputs $port
    }
}
set captures {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_macro]} {
        dict set captures [get_full_name $cell] 1
    }
}
set capture_pins [get_pins -of_objects [get_cells [dict keys $captures]] -filter "is_register_clock == 1"]

# Other registers
# Sign-off read the worst scan link 2.5 ps below this session at the fast corner
# (u_gather.mant_1[146] to u_gather.mant_0[144]: +3.2 ps here, +0.7 ps there), since it extracts
# its own parasitics and drives the clock port from a buffer, and the repair had stopped at zero.
# Every top register gets 8 ps more hold uncertainty than the SDC's (sign-off read +4.6 ps with
# that, +3.1 ps with 6). The partitions' pins keep the SDC's: a margin there pushed the scan
# inputs of u_sb0 180 ps past their setup budget.
set register_pins {}
foreach pin [all_registers -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
        lappend register_pins $pin
    }
}
set_clock_uncertainty -hold $register_hold_uncertainty $register_pins
set_clock_uncertainty -hold $port_hold_uncertainty $capture_pins

# The west strip's registers
set strip_pins {}
foreach inst [[$block findGroup west_strip] getInsts] {
    lappend strip_pins {*}[get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_register_clock == 1"]
}
set_clock_uncertainty -hold $strip_hold_uncertainty $strip_pins
set_clock_uncertainty -hold $scan_head_hold_uncertainty $heads
puts "top eco: [llength $register_pins] registers at $register_hold_uncertainty ps, [llength $capture_pins] registers behind the inputs at $port_hold_uncertainty ps, [llength $strip_pins] in the west strip at $strip_hold_uncertainty ps and [llength $heads] chain heads at $scan_head_hold_uncertainty ps of hold uncertainty"

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
extract_parasitics -ext_model_file $kit(rcx_rules) -for_timing
top_stage_report 5_4_eco_routed

# Names of nets or cells in a router violation report, as the database spells them
proc violation_items {file kind} {
    set report [open $file]
    set text [read $report]
    close $report
    lsort -unique [lmap {match name} [regexp -all -inline "$kind:(\\S+)" $text] { set name }]
}

# Cells under the violations of a router report, within a margin of each marker, in database units
proc violation_cells {file margin} {
    global block dbu
    set report [open $file]
    set text [read $report]
    close $report
    set cells {}
    foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        set box [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
        foreach inst [$block getInsts] {
            set bbox [$inst getBBox]
            if {[$bbox xMin] < [lindex $box 2] + $margin && [$bbox xMax] > [lindex $box 0] - $margin
                && [$bbox yMin] < [lindex $box 3] + $margin && [$bbox yMax] > [lindex $box 1] - $margin
                && [$inst getPlacementStatus] eq "PLACED"} {
                dict set cells [$inst getName] $inst
            }
        }
    }
    return $cells
}

# Legal placement; the cells that it moves are returned with those given, by name.
proc legalize {cells} {
    global block
    set places {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set places [$inst getName] [$inst getLocation]
        }
    }
    detailed_placement
    check_placement -verbose
    dict for {name place} $places {
        set inst [$block findInst $name]
        if {[$inst getLocation] ne $place} {
            dict set cells $name $inst
        }
    }
    return $cells
}

# Wires of these nets are taken off, and the route wires them anew from their pins.
proc route_anew {net_names} {
    global block bottom_layer top_layer reports
    foreach name $net_names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    add_route_guards
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $reports/5_4_eco_drc.rpt
    remove_route_guards
}

proc cell_nets {inst} {
    set names {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend names [$net getName]
        }
    }
    return $names
}

set drc_report $reports/5_3_route_drc.rpt

# Port buffers
# Sign-off wants a buffer at every port that switches. The repairs leave some ports (68 at the
# first sign-off, core_rst_n and cot_data among them) wired straight to their logic, and only
# those get one here: a buffer on every port in placement crowded the west strip, whose 775
# sample inputs get theirs from the repairs, and left 8,281 router violations there.
proc is_buffer {inst} {
    get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_buffer
}
proc buffer_bare_ports {buffer_cell} {
    global block reports drc_report kit
    set buffered {}
    set nets {}
    foreach name [lmap port [concat [all_inputs -no_clocks] [all_outputs]] { get_full_name $port }] {
        set bterm [$block findBTerm $name]
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set bare 0
        foreach iterm [$net getITerms] {
            if {([$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal])
                && ![is_buffer [$iterm getInst]]} {
                set bare 1
            }
        }
        if {!$bare} continue
        if {![dict size $buffered]} {
            global_route -start_incremental
        }
        set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer_cell -buffer_name port_buffer \
            -net_name port_net]
        set_dont_touch $buffer
        set inst [sta::sta_to_db_inst $buffer]
        dict set buffered [$inst getName] $inst
        lappend nets {*}[cell_nets $inst]
    }
    puts "top eco: [dict size $buffered] port buffers ($buffer_cell)"
    if {[dict size $buffered]} {
        dict for {name inst} [legalize $buffered] {
            lappend nets {*}[cell_nets $inst]
        }
        global_route -end_incremental
        route_anew [lsort -unique $nets]
        set drc_report $reports/5_4_eco_drc.rpt
        extract_parasitics -ext_model_file $kit(rcx_rules) -for_timing
    }
}
buffer_bare_ports $port_buffer

# Buffer chains on far misses
# The flow's own mode bounds the scan inputs by the shift budget alone, so the hold repairs of the
# tree and route stages strung up to ten buffers from scan_in[0] to [3] into u_sb0 (373 ps at the
# slow corner, against 194 in sign-off's mode), and repair_timing then sets such ends apart. The
# buffers on a path from an input that misses setup by more than this are taken off, and the
# rounds below buffer it anew.
set chain_pins {}
set chain_buffers {}
foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
        -slack_max [expr {-1e-12 * $eco_chain_slack}]] {
    if {![get_property [get_property $path startpoint] is_port]} continue
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_buffer] && ![[sta::sta_to_db_inst $cell] isDoNotTouch]} {
            dict set chain_buffers [get_full_name $cell] 1
        }
    }
    lappend chain_pins [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}
if {[dict size $chain_buffers]} {
    global_route -start_incremental
    remove_buffers {*}[dict keys $chain_buffers]
    global_route -end_incremental
    set chain_nets {}
    foreach name $chain_pins {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_ports $name]
        }
        lappend chain_nets [get_full_name [get_nets -of_objects $pin]]
    }
    route_anew [lsort -unique $chain_nets]
    extract_parasitics -ext_model_file $kit(rcx_rules) -for_timing
}
puts "top eco: [dict size $chain_buffers] buffers taken off [expr {[llength $chain_pins] / 2}] paths that missed by more than $eco_chain_slack ps"

# A port whose first buffer was in such a chain is left bare, and its new buffer drives the whole
# way to the partition (about 250 um from scan_in[0] at the south edge to u_sb0), so it is at
# least as strong as the SDC's driving cell. Taken off after the port buffers had gone in, the
# chains left scan_in[0], [2] and [3] bare in the second release run; put in after, a BUFx2 left
# 368 ps of slew at u_sb0/scan_in[2] at the slow corner.
buffer_bare_ports $long_port_buffer

# Timing, while ends miss
# The nets of new, resized and moved cells are routed anew, since wire left from before ended in
# opens at the old pins.
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set setup_slack [sta::worst_slack_cmd max]
    set hold_slack [sta::worst_slack_cmd min]
    puts [format "top eco: timing round %d, setup %.1f ps, hold %.1f ps" $round [expr {1e12 * $setup_slack}] \
        [expr {1e12 * $hold_slack}]]
    if {$setup_slack >= 1e-12 * $eco_setup_margin && $hold_slack >= 0} break

    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    if {$setup_slack < 1e-12 * $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin
    }
    repair_timing -hold -hold_margin $eco_hold_margin
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            dict set changed $name $inst
        }
    }
    set changed [legalize $changed]
    set nets {}
    dict for {name inst} $changed {
        lappend nets {*}[cell_nets $inst]
    }
    puts "top eco: [dict size $changed] new, resized or moved cells"
    global_route -end_incremental
    route_anew [lsort -unique $nets]
    set drc_report $reports/5_4_eco_drc.rpt
    extract_parasitics -ext_model_file $kit(rcx_rules) -for_timing
}

# Router violations
# The nets in a violation are wired anew. Where a wire is hemmed in by a cell's own shapes, which
# rerouting alone does not cure (an end-of-line keep-out on M2 between an OAI31xp67 and the scan
# flop abutting it), the cells under the marker are padded by a few sites and legalized, so that
# their neighbours make room, and the nets of every cell that moved are wired anew.
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set nets [violation_items $drc_report net]
    set cells [violation_cells $drc_report [expr {round($eco_cell_margin * $dbu)}]]
    if {![llength $nets] && ![dict size $cells]} break
    puts "top eco: violation round $round, [llength $nets] nets, [dict size $cells] cells"
    set padded [get_cells [dict keys $cells]]
    set_placement_padding -instances $padded -left $eco_cell_shift -right $eco_cell_shift
    set moved [legalize $cells]
    set_placement_padding -instances $padded -left 0 -right 0
    dict for {name inst} $moved {
        lappend nets {*}[cell_nets $inst]
    }
    route_anew [lsort -unique $nets]
    set drc_report $reports/5_4_eco_drc.rpt
}
extract_parasitics -ext_model_file $kit(rcx_rules) -for_timing

# The final stage fails on any violation left here.
set drc_file [open $drc_report]
set drc_count [regexp -all {violation type} [read $drc_file]]
close $drc_file
puts "top eco: $drc_count router DRC violations"

source flow/scripts/checkpoint.tcl
top_stage_report 5_4_eco

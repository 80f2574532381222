# ECO on the released top: from the announcement of a core reset the result stream shows no beat
# and moves none. The announcement register's inverted output gates res_tready behind its port
# buffer and res_tvalid ahead of its output buffer. Every start cell keeps its place; the new
# cells go into fill that is taken out around their loads, and only the nets they touch are
# routed anew.

set ::env(SIGNOFF_MODE) func
set both_corners 1
set ::clock_tree_built 1
source flow/scripts/open.tcl
source flow/scripts/top_views.tcl
source flow/scripts/top_report.tcl
source flow/scripts/top_route_guards.tcl
source flow/scripts/stage_figures.tcl
set reports $build/reports
file mkdir $reports
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

proc only_iterm {net direction} {
    set found {}
    foreach iterm [$net getITerms] {
        if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
            lappend found $iterm
        }
    }
    if {[llength $found] != 1} {
        error "eco: [$net getName] has [llength $found] cell pins of direction $direction, not one"
    }
    lindex $found 0
}

proc is_buffer {inst} {
    get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_buffer
}

# Nets to gate
# res_tready enters through one buffer, and every load of the buffered net is a load of the
# stream's ready. res_tvalid leaves through one buffer, whose input is the stream's valid.
set ready_port_net [[$block findBTerm res_tready] getNet]
set ready_buffer [[only_iterm $ready_port_net in] getInst]
set valid_port_net [[$block findBTerm res_tvalid] getNet]
set valid_buffer [[only_iterm $valid_port_net out] getInst]
foreach inst [list $ready_buffer $valid_buffer] {
    if {![is_buffer $inst]} {
        error "eco: [$inst getName] at a result stream port is not a buffer"
    }
}
set ready_net [[$ready_buffer findITerm Y] getNet]
set valid_net [[$valid_buffer findITerm A] getNet]

set announce_register [$block findInst $eco_announce_register]
if {$announce_register eq "NULL"} {
    error "eco: no register $eco_announce_register"
}
set announce_net [[$announce_register findITerm QN] getNet]
puts "eco: ready [$ready_net getName] behind [$ready_buffer getName], valid [$valid_net getName] ahead of\
    [$valid_buffer getName], inverted announcement [$announce_net getName]"

# Start places of every cell, to show at the end that none moved
set start_places {}
set start_status {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [$inst getLocation]
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}

global_route -start_incremental

# New cells and nets
# The gates come from the synthesis flavours; no start cell is touched, so the sign-off's
# placement and clock tree stay as they were.
make_net eco_announce_n
make_net eco_ready
make_net eco_valid
make_instance eco_announce_buffer [lindex [get_lib_cells $eco_buffer_cell] 0]
make_instance eco_ready_gate [lindex [get_lib_cells $eco_gate_cell] 0]
make_instance eco_valid_gate [lindex [get_lib_cells $eco_gate_cell] 0]

connect_pin [$announce_net getName] eco_announce_buffer/A
connect_pin eco_announce_n eco_announce_buffer/Y

set ready_loads {}
foreach iterm [$ready_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend ready_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}
foreach pin $ready_loads {
    disconnect_pin [$ready_net getName] $pin
    connect_pin eco_ready $pin
}
connect_pin [$ready_net getName] eco_ready_gate/A
connect_pin eco_announce_n eco_ready_gate/B
connect_pin eco_ready eco_ready_gate/Y

disconnect_pin [$valid_net getName] [$valid_buffer getName]/A
connect_pin eco_valid [$valid_buffer getName]/A
connect_pin [$valid_net getName] eco_valid_gate/A
connect_pin eco_announce_n eco_valid_gate/B
connect_pin eco_valid eco_valid_gate/Y
puts "eco: [llength $ready_loads] loads of res_tready moved behind eco_ready_gate"

# Places
# Each new cell goes beside the cell that it serves: the buffer beside the announcement
# register, the ready gate beside the first load of ready, the valid gate beside the driver of
# valid. Fill within a small window there is taken out, every start cell is locked, and the
# legalizer then finds sites for the new cells alone.
set anchors [list eco_announce_buffer $announce_register \
    eco_ready_gate [$block findInst [lindex [split [lindex $ready_loads 0] /] 0]] \
    eco_valid_gate [[$valid_net getFirstOutput] getInst]]
set window [expr {round($eco_fill_window * $dbu)}]
set fill_removed 0
foreach {name anchor} $anchors {
    lassign [$anchor getLocation] x y
    set inst [$block findInst $name]
    $inst setOrient [$anchor getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach other [$block getInsts] {
        if {![string match FILLER* [[$other getMaster] getName]]} continue
        set box [$other getBBox]
        if {[$box xMax] > $x - $window && [$box xMin] < $x + $window && [$box yMax] > $y - $window
            && [$box yMin] < $y + $window} {
            odb::dbInst_destroy $other
            incr fill_removed
        }
    }
}
puts "eco: $fill_removed fill cells taken out"

set new_cells {eco_announce_buffer eco_ready_gate eco_valid_gate}
foreach inst [$block getInsts] {
    if {[$inst getName] ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    }
}
filler_placement -prefix ECO_FILLER_ $filler_cells
global_connect
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
        puts "eco: start cell $name moved"
        incr moved
    }
}
if {$moved} {
    error "eco: $moved start cells moved"
}
foreach name $new_cells {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts [format "eco: %s (%s) at %.3f %.3f" $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}]]
}

# Routing
# The touched nets lose their old wires, which ended at the old pins, and the router wires them
# from their pins.
tee -variable route_text {global_route -end_incremental -verbose}
file delete $reports/eco_route.txt
append_figures $reports/eco_route.txt [list overflow [route_overflow $route_text]]
set touched [list [$announce_net getName] eco_announce_n [$ready_net getName] eco_ready [$valid_net getName] eco_valid]
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
add_route_guards
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/7_eco_route_drc.rpt
remove_route_guards

# Final checks
drt::check_drc -output_file $reports/7_eco_drc.rpt
set drc_file [open $reports/7_eco_drc.rpt]
set drc_count [regexp -all {violation type} [read $drc_file]]
close $drc_file
puts "eco: $drc_count router DRC violations"

source flow/scripts/checkpoint.tcl
write_verilog $::env(FLOW_OUT).v

# Parasitics, read back at each corner; the kit has one set of extraction rules
extract_parasitics -ext_model_file $kit(rcx_rules)
write_spef $::env(FLOW_OUT).spef
foreach scene $repair_corners {
    read_spef -corner $scene $::env(FLOW_OUT).spef
}
top_stage_report 7_eco
report_checks -through [get_pins eco_ready_gate/Y] -path_delay max -digits 1 > $reports/7_eco_ready.txt
report_checks -through [get_pins eco_ready_gate/Y] -path_delay min -digits 1 >> $reports/7_eco_ready.txt
report_checks -to [get_ports res_tvalid] -path_delay max -digits 1 >> $reports/7_eco_ready.txt
report_checks -to [get_ports res_tvalid] -path_delay min -digits 1 >> $reports/7_eco_ready.txt

stage_figures $reports/7_eco_summary.txt $reports/7_eco_drc.rpt $reports/eco_route.txt
append_figures $reports/7_eco_summary.txt [list eco_cells_added [llength $new_cells] eco_start_cells_moved $moved]

# Routing guards over the partitions, kept from global route to the end of detailed routing

# Boxes {layer x1 y1 x2 y2} in database units. The partitions route on their own layers, and
# their abstracts leave gaps there, which the top's wires took (up to 2,559 segments over one
# partition), so those layers are closed over each partition short of its edges, where its pins
# are reached. The ring, clock, reset and scan pins stand 0.096 um apart on the south edge under
# the partition's own M5 obstruction, and M6 landings on neighbouring pins broke the end-of-line
# rules (40 violations), so a band of M6 along the south edge sends the router in on M5 from
# below. A band of M4 does the same for wires along the edge: with the partition's shapes there
# written as drawn, the router ran M4 inside the edge and dropped V4 vias onto the pins within
# 33 nm of the partition's own (V4.S.1-2-3 in the deck).
proc route_guard_boxes {} {
    global block dbu partition_instances partition_layers partition_route_inset
    set inset [expr {round($partition_route_inset * $dbu)}]
    set boxes {}
    foreach name $partition_instances {
        set box [[$block findInst $name] getBBox]
        foreach layer $partition_layers {
            lappend boxes [list $layer [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
                [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
        }
        foreach layer {M4 M6} {
            lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $inset}]]
        }
    }
    return $boxes
}

proc add_route_guards {} {
    global block
    set tech [[ord::get_db] getTech]
    foreach guard [route_guard_boxes] {
        lassign $guard layer x1 y1 x2 y2
        odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
    }
}

# The guards overlap the top's supply stacks onto the partitions' straps, which a check of the
# finished layout would count as shorts, so they go once the wires are in.
proc remove_route_guards {} {
    global block
    set guards [route_guard_boxes]
    set removed 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$key in $guards} {
            odb::dbObstruction_destroy $obstruction
            incr removed
        }
    }
    if {$removed != [llength $guards]} {
        error "route guards: $removed of [llength $guards] found"
    }
}

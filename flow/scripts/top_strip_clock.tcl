# West strip clock tree
#
# The strip's 775 port registers lie in a column 8 um wide and 256 um tall, in two bands beside
# the two rows of partitions. A general tree reaches them through long trunk wires whose delay
# the flow's extraction puts up to 20 ps below sign-off's, and balances them afterwards by moving
# leaves. Here they get a tree of their own: a binary tree down the strip whose every parent sits
# halfway between its two children, so each level's wires are equal by construction, and leaves
# of equal register counts. A repeated trunk brings the clock from the core_clk port's net, beside
# the general tree's root buffer, to the middle of the strip, and delay buffers at the trunk's start bring the strip's mean arrival in level
# with the mean of all registers.

proc strip_location {x y} {
    global dbu
    list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}

# A placed clock buffer driving a new clock net
proc strip_buffer {name master_name x y group} {
    global block
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "strip clock: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation {*}[strip_location $x $y]
    $inst setPlacementStatus PLACED
    if {$group ne "NULL"} {
        $group addInst $inst
    }
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $inst
}

# Clock buffers left with no load, from the leaves up
proc strip_remove_idle_buffers {} {
    global block
    set removed 0
    while 1 {
        set idle {}
        foreach inst [$block getInsts] {
            if {![string match clk* [$inst getName]]} continue
            set output [$inst findITerm Y]
            if {$output eq "NULL"} continue
            set net [$output getNet]
            if {$net eq "NULL"} {
                lappend idle $inst
                continue
            }
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]]} {
                    incr loads
                }
            }
            if {!$loads && ![llength [$net getBTerms]]} {
                lappend idle $inst
            }
        }
        if {![llength $idle]} break
        foreach inst $idle {
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL"} {
                foreach iterm [$net getITerms] {
                    if {[string match clkload* [[$iterm getInst] getName]]} {
                        odb::dbInst_destroy [$iterm getInst]
                        incr removed
                    }
                }
            }
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
        }
    }
    return $removed
}

# A subtree over registers sorted by height: leaves of equal counts, each in the middle of its
# registers, and every parent halfway between its two children. The first split falls in the
# widest gap near the middle, between the strip's two bands of registers, so that no leaf spans it.
proc strip_subtree {registers depth x group {name strip_clk}} {
    global block strip_tree_buffer dbu
    if {$depth == 0} {
        set y [expr {([lindex $registers 0 0] + [lindex $registers end 0]) / 2.0 / $dbu}]
        set inst [strip_buffer ${name}_leaf $strip_tree_buffer $x $y $group]
        set net [[$inst findITerm Y] getNet]
        foreach register $registers {
            [lindex $register 2] connect $net
        }
        return [list $y $inst]
    }
    set count [llength $registers]
    set split [expr {$count / 2}]
    if {$name eq "strip_clk"} {
        set widest 0
        for {set index [expr {$count * 2 / 5}]} {$index <= $count * 3 / 5} {incr index} {
            set gap [expr {[lindex $registers $index 0] - [lindex $registers [expr {$index - 1}] 0]}]
            if {$gap > $widest} {
                set widest $gap
                set split $index
            }
        }
    }
    lassign [strip_subtree [lrange $registers 0 [expr {$split - 1}]] [expr {$depth - 1}] $x $group ${name}_0] low_y low
    lassign [strip_subtree [lrange $registers $split end] [expr {$depth - 1}] $x $group ${name}_1] high_y high
    set y [expr {($low_y + $high_y) / 2.0}]
    set inst [strip_buffer $name $strip_tree_buffer $x $y $group]
    set net [[$inst findITerm Y] getNet]
    [$low findITerm A] connect $net
    [$high findITerm A] connect $net
    return [list $y $inst]
}

proc build_strip_clock_tree {} {
    global block strip_tree_leaves strip_trunk_buffer strip_trunk_step

    # Registers of the strip, with their clock pins
    set strip [$block findGroup west_strip]
    set registers {}
    foreach inst [$strip getInsts] {
        set clock_pins [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_register_clock == 1"]
        if {![llength $clock_pins]} continue
        set iterm [$inst findITerm [get_property [lindex $clock_pins 0] lib_pin_name]]
        lassign [$inst getLocation] x y
        lappend registers [list $y $x $iterm]
    }
    set registers [lsort -integer -index 0 $registers]
    set count [llength $registers]
    if {$count < $strip_tree_leaves} {
        error "strip clock: $count registers in the strip"
    }

    # The trunk starts at the general tree's root buffer, on the port's net.
    set root_net [[$block findBTerm core_clk] getNet]
    set root_inst ""
    foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal]} {
            set root_inst [$iterm getInst]
        }
    }
    if {$root_inst eq ""} {
        error "strip clock: nothing on the core_clk port's net"
    }

    # The strip leaves the general tree.
    foreach register $registers {
        [lindex $register 2] disconnect
    }
    set removed [strip_remove_idle_buffers]

    # Leaves and parents, split top-down
    set region [lindex [[$strip getRegion] getBoundaries] 0]
    set dbu [$block getDbUnitsPerMicron]
    set strip_x [expr {([$region xMin] + [$region xMax]) / 2.0 / $dbu}]
    set depth [expr {round(log($strip_tree_leaves) / log(2))}]
    lassign [strip_subtree $registers $depth $strip_x $strip] spine_y spine_root

    # Trunk from the root along the south band into the strip, then up to the spine's root
    lassign [$root_inst getLocation] root_x root_y
    set root_x [expr {double($root_x) / $dbu}]
    set root_y [expr {double($root_y) / $dbu}]
    set length [expr {abs($root_x - $strip_x) + abs($spine_y - $root_y)}]
    set steps [expr {max(1, int(ceil($length / $strip_trunk_step)))}]
    set source $root_net
    set trunk 0
    for {set step 1} {$step < $steps} {incr step} {
        set along [expr {$length * $step / $steps}]
        if {$along <= abs($root_x - $strip_x)} {
            set x [expr {$root_x - $along}]
            set y $root_y
            set group NULL
        } else {
            set x $strip_x
            set y [expr {$root_y + ($along - abs($root_x - $strip_x)) * ($spine_y > $root_y ? 1 : -1)}]
            set group $strip
        }
        set inst [strip_buffer strip_clk_trunk_$step $strip_trunk_buffer $x $y $group]
        [$inst findITerm A] connect $source
        set source [[$inst findITerm Y] getNet]
        incr trunk
    }
    [$spine_root findITerm A] connect $source
    global_connect
    puts [format "strip clock: %d registers on %d leaves, %d levels, %d trunk buffers over %.0f um; %d tree cells removed" \
        $count $strip_tree_leaves $depth $trunk $length $removed]
}

# Strip registers' mean offset from the mean of all registers, over the corners
proc strip_offset {} {
    global block
    set sinks [::clock_arrival::sinks core_clk]
    set offsets {}
    dict for {scene pins} $sinks {
        set mean [::clock_arrival::mean $pins]
        set strip {}
        dict for {pin time} $pins {
            if {[string match strip_clk*_leaf_net [get_full_name [get_nets -of_objects $pin]]]} {
                lappend strip [expr {$time - $mean}]
            }
        }
        lappend offsets $scene [expr {[tcl::mathop::+ {*}$strip] / [llength $strip]}] \
            [tcl::mathfunc::min {*}$strip] [tcl::mathfunc::max {*}$strip]
    }
    return $offsets
}

# The largest distance of the strip's mean offset from its target over the corners
proc strip_worst_offset {offsets} {
    global strip_offset_target
    set worst 0.0
    foreach {scene mean low high} $offsets {
        set worst [expr {max($worst, abs($mean - $strip_offset_target))}]
    }
    return $worst
}

# Delay buffers at the trunk's start, each the one of the candidates that brings the strip's
# mean nearest to its target against all registers' mean at every corner, while one does
proc balance_strip_trunk {parasitics} {
    global block strip_delay_buffers
    estimate_parasitics -$parasitics
    set offsets [strip_offset]
    set added 0
    while 1 {
        set before [strip_worst_offset $offsets]
        set best ""
        set best_offset $before
        foreach cell $strip_delay_buffers {
            set first [$block findInst strip_clk_trunk_1]
            if {$first eq "NULL"} {
                set first [$block findInst strip_clk]
            }
            set delay [insert_buffer -load_pins [get_pins [$first getName]/A] -buffer_cell $cell \
                -buffer_name strip_clk_delay -net_name strip_clk_delay_net]
            set delay_name [get_full_name $delay]
            if {$delay_name eq ""} {
                error "strip clock: the delay buffer has no name"
            }
            estimate_parasitics -$parasitics
            set trial [strip_worst_offset [strip_offset]]
            # remove_buffers with no name strips every buffer, the clock tree's too.
            remove_buffers $delay_name
            if {$trial < $best_offset} {
                set best $cell
                set best_offset $trial
            }
        }
        if {$best eq ""} break
        set first [$block findInst strip_clk_trunk_1]
        if {$first eq "NULL"} {
            set first [$block findInst strip_clk]
        }
        set delay [insert_buffer -load_pins [get_pins [$first getName]/A] -buffer_cell $best \
            -buffer_name strip_clk_delay -net_name strip_clk_delay_net]
        [sta::sta_to_db_net [get_nets -of_objects [get_pins [get_full_name $delay]/Y]]] setSigType CLOCK
        estimate_parasitics -$parasitics
        set offsets [strip_offset]
        incr added
    }
    estimate_parasitics -$parasitics
    foreach {scene mean low high} [strip_offset] {
        puts [format "strip clock: %s, strip registers %+.1f ps from the mean on average, %+.1f to %+.1f" \
            $scene $mean $low $high]
    }
    puts "strip clock: $added delay buffers at the trunk"
}

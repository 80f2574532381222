# Port registers in level with the mean register arrival
#
# The builder puts whole branches of the west strip's sample registers 20 to 50 ps off the mean
# register arrival, and which ones moves from build to build, where their port budgets allow 37.
# A leaf net whose port registers lie further than port_skew_target from the mean, at either
# corner, is moved up the tree past its driving buffer while late, or gets a buffer ahead of its
# own while early, for as long as that brings its registers nearer. Parasitics are estimated from
# placement or from the global routes, as the stage has them.

# Port register offsets from the mean on one leaf net, over the corners
proc leaf_offsets {pins means} {
    set offsets {}
    foreach pin $pins {
        dict for {scene mean} $means {
            lappend offsets [expr {[top_pin_arrival $pin core_clk $scene] - $mean}]
        }
    }
    return $offsets
}

proc worst_offset {offsets} {
    tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset)} }]
}

# Port register clock pins under a clock net, through the tree's buffers
proc subtree_pins {net} {
    global block
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [get_full_name [get_cells [$inst getName]]]
        if {[dict exists [port_registers] $name]} {
            lappend pins [get_pins $name/[[$iterm getMTerm] getName]]
        } elseif {[is_clock_buffer $inst]} {
            lappend pins {*}[subtree_pins [[$inst findITerm Y] getNet]]
        }
    }
    return $pins
}

proc is_clock_buffer {inst} {
    get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_buffer
}

proc balance_port_registers {parasitics} {
    global block port_skew_target clock_buffers
    balance_strip_trunk $parasitics
    estimate_parasitics -$parasitics
    set sinks [::clock_arrival::sinks core_clk]
    set means {}
    dict for {scene pins} $sinks {
        dict set means $scene [::clock_arrival::mean $pins]
    }
    set leaf_registers {}
    dict for {pin time} [dict get $sinks [lindex [dict keys $sinks] 0]] {
        # The strip's leaves are balanced by their tree and its trunk alone.
        set net_name [get_full_name [get_nets -of_objects $pin]]
        if {[string match strip_clk_* $net_name]} continue
        if {[dict exists [port_registers] [get_full_name [$pin instance]]]} {
            dict lappend leaf_registers [get_full_name [get_nets -of_objects $pin]] $pin
        }
    }

    set moved 0
    set delayed 0
    set left 0
    dict for {net_name pins} $leaf_registers {
        set offsets [leaf_offsets $pins $means]
        set before [worst_offset $offsets]
        if {$before <= $port_skew_target} continue
        set leaf [[[$block findNet $net_name] getFirstOutput] getInst]
        set input [$leaf findITerm A]
        while {[worst_offset $offsets] > $port_skew_target} {
            set worst [worst_offset $offsets]
            if {[tcl::mathfunc::max {*}$offsets] > $port_skew_target} {
                set driver [[$input getNet] getFirstOutput]
                if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} break
                # The move loads the net above, so it must not push the rest of that branch out.
                set from [$input getNet]
                set to [[[$driver getInst] findITerm A] getNet]
                set branch [subtree_pins $to]
                set branch_worst [worst_offset [leaf_offsets $branch $means]]
                $input disconnect
                $input connect $to
                estimate_parasitics -$parasitics
                set offsets [leaf_offsets $pins $means]
                if {[worst_offset $offsets] >= $worst
                    || [worst_offset [leaf_offsets $branch $means]] > max($branch_worst, $port_skew_target)} {
                    $input disconnect
                    $input connect $from
                    estimate_parasitics -$parasitics
                    set offsets [leaf_offsets $pins $means]
                    break
                }
                incr moved
            } else {
                set delay [insert_buffer -load_pins [get_pins [$leaf getName]/A] -buffer_cell [lindex $clock_buffers 0] \
                    -buffer_name port_skew_delay -net_name port_skew_net]
                estimate_parasitics -$parasitics
                set offsets [leaf_offsets $pins $means]
                if {[worst_offset $offsets] >= $worst} {
                    # remove_buffers with no name strips every buffer, the clock tree's too.
                    set delay_name [get_full_name $delay]
                    if {$delay_name eq ""} {
                        error "port skew: the delay buffer on $net_name has no name"
                    }
                    remove_buffers $delay_name
                    estimate_parasitics -$parasitics
                    set offsets [leaf_offsets $pins $means]
                    break
                }
                incr delayed
            }
        }
        set after [worst_offset $offsets]
        if {$after > $port_skew_target} {
            incr left
        }
        puts [format "port skew: %s, %d port registers, %.1f ps from the mean, now %.1f" $net_name [llength $pins] \
            $before $after]
    }
    puts "port skew: $moved leaf moves up the tree, $delayed delay buffers, $left leaf nets still off the target"
}

# Scan stitching by location, one clock domain per chain; sourced by the placement stage

# Repairs may have resized the scan flops, so they are known by their SI pin.
proc is_scan_flop {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master findMTerm SI] ne "NULL"}
}

proc pin_of {cell name} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $name} {
            return $pin
        }
    }
    error "scan stitch: [get_full_name $cell] has no pin $name"
}

# A flop that takes data from the other clock is a synchronizer's first stage, or a register
# behind a held handshake. No chain may end on one, as scan_out would then read it.
# A start with no launching clock at all, such as an asynchronous reset pin, counts as another
# clock too. A port's clocks property is always empty, so its input delay's clock is read from
# clock_domains.
proc captures_other_clock {cell clock} {
    foreach start [get_fanin -to [pin_of $cell D] -startpoints_only] {
        set domains [get_property $start clock_domains]
        if {![llength $domains]} {
            return 1
        }
        foreach other [concat [get_property $start clocks] $domains] {
            if {[get_name $other] ne $clock} {
                return 1
            }
        }
    }
    return 0
}

# Up the west half of a strip and back down the east half, in bands of a few rows
proc strip_order {flops band} {
    set flops [lsort -integer -index 0 $flops]
    set half [expr {[llength $flops] / 2}]
    set order {}
    foreach part [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] direction {1 -1} {
        set keyed {}
        foreach flop $part {
            lassign $flop x y
            set row [expr {$direction * int($y / $band)}]
            set along [expr {($row % 2) ? -$x : $x}]
            lappend keyed [list $row $along $flop]
        }
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend order [lindex $item 2]
        }
    }
    return $order
}

set band [expr {round($scan_band * $dbu)}]
set chain_file [open $build/scan_chains.txt w]
set seen {}
foreach {clock chains} $scan_chains {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![is_scan_flop $inst]} continue
        if {[dict exists $seen [$inst getName]]} {
            error "scan stitch: [$inst getName] is clocked by two clocks"
        }
        dict set seen [$inst getName] $clock
        set box [$inst getBBox]
        lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst $cell]
    }
    if {[llength $flops] < [llength $chains]} {
        error "scan stitch: [llength $flops] flops on $clock for [llength $chains] chains"
    }

    # Strips from west to east go to the chains in the order of their scan_in pins.
    set ports {}
    foreach index $chains {
        set port_in [$block findBTerm "scan_in\[$index\]"]
        lappend ports [list [[$port_in getBBox] xMin] $index]
    }
    set ports [lsort -integer -index 0 $ports]
    set flops [lsort -integer -index 0 $flops]
    set count [llength $chains]
    set total [llength $flops]
    for {set strip 0} {$strip < $count} {incr strip} {
        set index [lindex $ports $strip 1]
        set first [expr {$strip * $total / $count}]
        set last [expr {($strip + 1) * $total / $count - 1}]
        set order [strip_order [lrange $flops $first $last] $band]

        set tail [expr {[llength $order] - 1}]
        while {$tail >= 0 && [captures_other_clock [lindex $order $tail 3] $clock]} {
            incr tail -1
        }
        if {$tail < 0} {
            error "scan stitch: chain $index has no flop that may end it"
        }
        set end [lindex $order $tail]
        set order [concat [lreplace $order $tail $tail] [list $end]]

        set port_in [$block findBTerm "scan_in\[$index\]"]
        set net [$port_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$index\]"]
            $port_in connect $net
        }
        set link 0
        foreach flop $order {
            set inst [lindex $flop 2]
            [$inst findITerm SI] connect $net
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_link_${index}_$link"]
                $output connect $net
            }
            incr link
            puts $chain_file "$index $clock [$inst getName]"
        }

        # The RTL ties scan_out low; the tie cell goes once the chain drives the port.
        set port_out [$block findBTerm "scan_out\[$index\]"]
        set tied [$port_out getNet]
        $port_out disconnect
        if {$tied ne "NULL" && [$tied getBTermCount] == 0} {
            foreach iterm [$tied getITerms] {
                if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                    odb::dbInst_destroy [$iterm getInst]
                }
            }
            if {[llength [$tied getITerms]] == 0} {
                odb::dbNet_destroy $tied
            }
        }
        $port_out connect $net
        puts "scan stitch: chain $index on $clock, [llength $order] flops, ends at [[lindex $end 2] getName]"
    }
}
close $chain_file

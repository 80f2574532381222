# Layout figures that the flow's gate holds to zero, appended to a stage summary

proc append_figures {summary figures} {
    set file [open $summary a]
    dict for {key value} $figures {
        puts $file "$key $value"
    }
    close $file
}

# Total overflow in the last congestion report of a global route's output
proc route_overflow {text} {
    set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $text]
    if {![llength $totals]} {
        error "stage figures: no congestion report in the global route's output"
    }
    lindex $totals end
}

# Figures of the routed level, each a count
proc stage_figures {summary drc_report route_summary} {
    global block
    set figures {}

    # Wiring
    source tools/hooks/wiring_check.tcl
    dict set figures wiring_faults $wiring_faults
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins > 1 && [$net getWire] eq "NULL"} {
            puts "stage figures: [$net getName] has $pins pins and no wire"
            incr unrouted
        }
    }
    dict set figures unrouted_nets $unrouted

    # Router DRC
    set file [open $drc_report]
    dict set figures router_drc [regexp -all -line {^\s*violation type} [read $file]]
    close $file

    # Global route
    set file [open $route_summary]
    set text [read $file]
    close $file
    set overflow [regexp -all -inline -line {^overflow (\d+)$} $text]
    if {[llength $overflow] != 2} {
        error "stage figures: $route_summary gives no single overflow"
    }
    dict set figures overflow [lindex $overflow 1]

    # Supply pins and nets
    set unconnected 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                puts "stage figures: [$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
                incr unconnected
            }
        }
    }
    dict set figures unconnected_supply $unconnected
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        if {[catch {check_power_grid -net [$net getName]} message]} {
            puts "stage figures: supply net [$net getName] is not in one piece ($message)"
            incr split
        }
    }
    dict set figures split_supply_nets $split

    # Macros: fixed, upright or mirrored, inside the core and clear of each other
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults 0
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            puts "stage figures: macro $name is [$inst getPlacementStatus]"
            incr faults
        }
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            puts "stage figures: macro $name is turned [$inst getOrient]"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
            || [$box yMax] > [$core yMax]} {
            puts "stage figures: macro $name reaches outside the core"
            incr faults
        }
    }
    for {set index 0} {$index < [llength $macros]} {incr index} {
        set first [lindex $macros $index]
        set box [$first getBBox]
        foreach second [lrange $macros [expr {$index + 1}] end] {
            set other [$second getBBox]
            if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
                && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
                puts "stage figures: macros [$first getName] and [$second getName] overlap"
                incr faults
            }
        }
    }
    dict set figures macro_violations $faults

    # Placement. The check writes its report only when it finds faults, and then fails.
    set report [regsub {_summary\.txt$} $summary _placement.txt]
    file delete $report
    set failed [catch {check_placement -verbose -report_file_name $report}]
    set count 0
    if {[file exists $report]} {
        set file [open $report]
        set count [regexp -all {"sources"} [read $file]]
        close $file
    }
    if {$failed && !$count} {
        error "stage figures: check_placement failed with no fault in $report"
    }
    dict set figures placement_violations $count

    append_figures $summary $figures
    puts "stage figures: [join [lmap {key value} $figures { string cat $key " " $value }] ", "]"
}

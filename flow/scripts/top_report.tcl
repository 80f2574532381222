# Top stage reports: slack by corner, register clock arrivals and the partitions' balance

# The first quoted string after an offset
proc quoted_after {text offset} {
    set open [string first \" $text $offset]
    string range $text [expr {$open + 1}] [expr {[string first \" $text [expr {$open + 1}]] - 1}]
}

# Internal clock latency of a partition clock pin from its Liberty view at the pin's slew,
# midway between the earliest and the latest register, from the rising tables
proc partition_latency {corner pin_name slew} {
    global partition_abstract partition_cell
    set key $corner,$pin_name
    if {![info exists ::partition_latency_table($key)]} {
        set file [open $partition_abstract/${partition_cell}_$corner.lib]
        set text [read $file]
        close $file
        set start [string first "pin(\"$pin_name\")" $text]
        set body [string range $text $start [string first "pin(" $text [expr {$start + 1}]]]
        set tables {}
        foreach type {min_clock_tree_path max_clock_tree_path} {
            set at [string first "timing_type : $type;" $body]
            set rise [string first cell_rise( $body $at]
            if {$start < 0 || $at < 0 || $rise < 0} {
                error "top report: no $type on $pin_name in the $corner view"
            }
            set template [string range $body [expr {$rise + 10}] [expr {[string first ) $body $rise] - 1}]]
            set values [quoted_after $body [string first values( $body $rise]]
            set slews 0
            if {$template ne "scalar"} {
                set slews [quoted_after $text [string first index_1( $text [string first "lu_table_template($template)" $text]]]
            }
            lappend tables [list [split $slews ,] [split $values ,]]
        }
        set ::partition_latency_table($key) $tables
    }
    set latency 0.0
    foreach table $::partition_latency_table($key) {
        lassign $table slews values
        set index 1
        while {$index < [llength $slews] - 1 && [lindex $slews $index] < $slew} {
            incr index
        }
        if {[llength $values] == 1} {
            set value [lindex $values 0]
        } else {
            lassign [lrange $slews [expr {$index - 1}] $index] x0 x1
            lassign [lrange $values [expr {$index - 1}] $index] y0 y1
            set value [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
        }
        set latency [expr {$latency + $value / 2.0}]
    }
    return $latency
}

# Mean clock arrival at a pin, midway between early and late
proc top_pin_arrival {pin clock scene} {
    with_output_to_variable text {report_arrival -scene $scene $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "top report: no rising $clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# Registers on port paths: the first behind each input and the last ahead of each output. Ports
# without a port budget are left out.
proc port_registers {} {
    global port_budget_free
    if {![info exists ::port_register_names]} {
        set ::port_register_names {}
        set inputs {}
        foreach port [all_inputs -no_clocks] {
            if {[get_full_name $port] ni $port_budget_free} {
                lappend inputs $port
            }
        }
        set pins [concat [get_fanout -from $inputs -endpoints_only -flat] \
            [get_fanin -to [all_outputs] -startpoints_only -flat]]
        foreach pin $pins {
            if {[get_property $pin is_port]} continue
            set cell [get_cells -of_objects $pin]
            if {![get_property $cell is_macro]} {
                dict set ::port_register_names [get_full_name $cell] 1
            }
        }
    }
    return $::port_register_names
}

proc top_stage_report {stage} {
    global build partition_instances port_skew_share
    set reports $build/reports
    file mkdir $reports

    # Slack by corner, in ps
    set summary [open $reports/${stage}_summary.txt w]
    foreach scene [sta::scenes] {
        set name [$scene name]
        foreach {check side} {setup max hold min} {
            puts $summary [format "%s_%s_wns_ps %.1f" $name $check [expr {1e12 * [sta::worst_slack_scene $scene $side]}]]
            puts $summary [format "%s_%s_tns_ps %.1f" $name $check [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
        }
    }

    # Sample bus into the partitions
    set sample_pins [get_pins [lmap name $partition_instances { string cat $name/smp_* }]]
    foreach scene [sta::scenes] {
        set name [$scene name]
        set worst [lindex [find_timing_paths -scene $name -to $sample_pins -path_delay max -group_path_count 1] 0]
        puts $summary [format "%s_sample_bus_setup_ps %.1f %s" $name [get_property $worst slack] \
            [get_full_name [get_property $worst endpoint]]]
    }

    # Top registers against the partitions' registers
    # A partition register sees its clock at the pin's arrival plus the internal latency of the
    # partition's view, and that sum should meet the mean of the top's registers.
    foreach clock {core_clk ring_clk} {
        set found [::clock_arrival::sinks $clock]
        foreach scene [dict keys $found] {
            set times [dict values [dict get $found $scene]]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts $summary [format "%s_%s_latency_ps %.1f %.1f %.1f" $scene $clock \
                [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
            puts $summary [format "%s_%s_spread_ps %.1f" $scene $clock \
                [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
            set period [get_property [get_clocks $clock] period]
            set worst 0.0
            set worst_name ""
            set over 0
            set count 0
            dict for {pin time} [dict get $found $scene] {
                set name [get_full_name [$pin instance]]
                if {![dict exists [port_registers] $name]} continue
                incr count
                set offset [expr {$time - $mean}]
                if {abs($offset) > $port_skew_share * $period} {
                    incr over
                }
                if {abs($offset) > abs($worst)} {
                    set worst $offset
                    set worst_name $name
                }
            }
            puts $summary [format "%s_%s_port_skew_ps %+.1f %d of %d over %.1f, %s" $scene $clock $worst $over $count \
                [expr {$port_skew_share * $period}] $worst_name]
            foreach name $partition_instances {
                set pin [get_pins $name/$clock]
                set arrival [top_pin_arrival $pin $clock $scene]
                set slew [get_property $pin slew_max_rise]
                set inside [partition_latency $scene $clock $slew]
                puts $summary [format "%s_%s_partition_ps %.1f %.1f %+.1f %s" $scene $clock $arrival \
                    [expr {$arrival + $inside}] [expr {$arrival + $inside - $mean}] $name]
            }
        }
    }
    close $summary

    report_clock_skew > $reports/${stage}_skew.txt
    report_clock_skew -hold >> $reports/${stage}_skew.txt
    report_clock_latency > $reports/${stage}_latency.txt
    report_checks -path_delay max -group_path_count 30 -sort_by_slack -format end > $reports/${stage}_setup_ends.txt
    report_checks -path_delay min -group_path_count 30 -sort_by_slack -format end > $reports/${stage}_hold_ends.txt
    report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew capacitance fanout} -digits 1 \
        -format full_clock_expanded > $reports/${stage}_setup_paths.txt
    report_checks -path_delay min -group_path_count 3 -sort_by_slack -fields {slew capacitance fanout} -digits 1 \
        -format full_clock_expanded > $reports/${stage}_hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
    report_design_area > $reports/${stage}_area.txt
}

# Timing and clock reports of a stage, at each loaded corner

# Mean clock arrival of a pin at one corner, midway between early and late
proc pin_clock_arrival {pin clock scene} {
    with_output_to_variable text {report_arrival -scene $scene $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "timing report: no rising $clock arrival at $pin"
    }
    expr {($early + $late) / 2}
}

proc stage_report {stage} {
    global build block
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

    # Register clock arrivals against the SRAM clock pins
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach clock {core_clk ring_clk} {
        set found [::clock_arrival::sinks $clock]
        foreach scene [dict keys $found] {
            set times {}
            dict for {pin time} [dict get $found $scene] {
                set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
                if {![$master isBlock]} {
                    lappend times $time
                }
            }
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts $summary [format "%s_%s_latency_ps %.1f %.1f %.1f" $scene $clock \
                [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
            if {$clock ne "core_clk"} continue
            foreach inst $macros {
                set arrival [pin_clock_arrival [get_pins [$inst getName]/clk] $clock $scene]
                puts $summary [format "%s_sram_clock_ps %.1f %+.1f %s" $scene $arrival [expr {$arrival - $mean}] [$inst getName]]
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
        > $reports/${stage}_setup_paths.txt
    report_checks -path_delay min -group_path_count 3 -sort_by_slack -fields {slew capacitance fanout} -digits 1 \
        > $reports/${stage}_hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
    report_design_area > $reports/${stage}_area.txt
}

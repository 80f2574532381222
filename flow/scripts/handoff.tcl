# Hand-off SDC and netlist of the final layout, and its slack under an SDC, in one mode and corner

set level $::env(LEVEL)
set mode $::env(SIGNOFF_MODE)
set spef $::env(FLOW_SPEF)

# The session opens without constraints, so that the SDC is read only once the routed wires
# are in. Its registers at the mean clock arrival are then picked on extracted wires, as in
# sign-off, and not on the estimates of an earlier read.
set sdc_file /dev/null
source flow/scripts/open.tcl
# A top session reads the partition's slow view at every corner, so another corner takes the
# partition's own view here.
if {[info exists partition_cell] && $corner ne "SS"} {
    read_liberty $partition_abstract/${partition_cell}_$corner.lib
}
read_spef $spef

# Constraints of the mode, behind the built trees
set ::clock_tree_built 1
set ::sdc_mode $mode
read_sdc $::env(HANDOFF_SDC)
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
# A load set after the parasitics is timed only once they are read again.
read_spef $spef

# Views
if {[info exists ::env(HANDOFF_WRITE)]} {
    write_sdc -digits 4 $::env(HANDOFF_WRITE)
}
if {[info exists ::env(HANDOFF_NETLIST)]} {
    write_verilog $::env(HANDOFF_NETLIST)
}

# Slack at the corner, and at every endpoint by name
if {[info exists ::env(HANDOFF_SLACK)]} {
    set scene [lindex [sta::scenes] 0]
    set report [open $::env(HANDOFF_SLACK) w]
    puts $report "corner $corner"
    puts $report "mode $mode"
    puts $report "sdc $::env(HANDOFF_SDC)"
    foreach {check side} {setup max hold min} {
        puts $report [format "%s_wns_ps %.3f" $check [expr {1e12 * [sta::worst_slack_scene $scene $side]}]]
        puts $report [format "%s_tns_ps %.3f" $check [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
        set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
        puts $report "${check}_listed [llength $paths]"
        foreach path $paths {
            puts $report [format "%s_end %s %.3f" $check [get_full_name [get_property $path endpoint]] \
                [get_property $path slack]]
        }
    }
    with_output_to_variable setup_text { check_setup }
    foreach line [split [string trim $setup_text] \n] {
        if {[string trim $line] ne ""} {
            puts $report "check_setup $line"
        }
    }
    close $report
}

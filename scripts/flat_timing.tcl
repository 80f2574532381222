# Flat timing of the top with the partitions' own routed netlists and parasitics, in one mode

# The top's sign-off times each partition by its Liberty view alone. Here the partitions' gates
# and wires are timed in place: both levels' final netlists are linked flat, the top's SPEF is
# read for the top and the partition's SPEF on each instance path, at the slow and fast corners.
set mode $::env(SIGNOFF_MODE)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set partition_spef $::env(FLAT_PARTITION_SPEF)
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir

source build/kit/kit.tcl
source flow/settings/lbt_top.tcl
set sram_libs [lsearch -all -inline -not -exact $kit(macro_libs) $partition_lib]
set sram_lefs [lsearch -all -inline -not -exact $kit(macro_lefs) $partition_lef]

# Libraries, without the partition's views
read_lef $kit(tech_lef)
foreach flavour {RVT LVT SLVT} {
    read_lef $kit(cell_lef,$flavour)
}
foreach lef $sram_lefs {
    read_lef $lef
}
set corners {SS FF}
define_corners {*}$corners
foreach corner $corners {
    set libs {}
    foreach flavour $vt_flavours {
        lappend libs {*}$kit(libs,$corner,$flavour)
    }
    foreach lib [concat $libs [lsearch -inline -all $kit(libs,$corner,RVT) *_SEQ_*] $sram_libs] {
        read_liberty -corner $corner $lib
    }
}

# Both levels' netlists, linked flat
read_verilog $partition_netlist
read_verilog $top_netlist
link_design -hier $design_top
set block [ord::get_db_block]
foreach name $partition_instances {
    if {[$block findInst $name] ne "NULL"} {
        error "flat timing: $name is still a black box after linking"
    }
}

# Top constraints in the mode, behind the built trees
set ::clock_tree_built 1
set ::sdc_mode $mode
read_sdc constraints/lbt_top.sdc
# The SRAMs have only a typical view, so they take 10% as in the partition's constraints.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Parasitics of each level at each corner
foreach corner $corners {
    read_spef -corner $corner $top_spef
    foreach name $partition_instances {
        read_spef -corner $corner -path $name $partition_spef
    }
}

# Slack by corner, and where the worst paths run
# Port budgets count from the mean clock arrival of all registers, which here takes in the
# partitions' registers too, while the top's sign-off counts the top's alone. Paths between
# registers are therefore summed apart from those at ports.
set registers [all_registers]
set summary [open $out_dir/${mode}_summary.txt w]
foreach corner $corners {
    foreach {check side} {setup max hold min} {
        foreach {group options} [list all {} registers [list -from $registers -to $registers]] {
            set paths [find_timing_paths -scene $corner -path_delay $side -group_path_count 10000 -slack_max 0 {*}$options]
            set worst [lindex [find_timing_paths -scene $corner -path_delay $side -group_path_count 1 -sort_by_slack {*}$options] 0]
            set tns 0.0
            foreach path $paths {
                set tns [expr {$tns + [get_property $path slack]}]
            }
            set prefix ${mode}_${corner}_${check}_$group
            puts $summary [format "%s_wns_ps %.1f %s" $prefix [get_property $worst slack] \
                [get_full_name [get_property $worst endpoint]]]
            puts $summary [format "%s_tns_ps %.1f" $prefix $tns]
            puts $summary [format "%s_failing_ends %d" $prefix [llength $paths]]
        }
    }
}
close $summary

foreach corner $corners {
    report_checks -scene $corner -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1 \
        > $out_dir/${mode}_${corner}_setup.txt
    report_checks -scene $corner -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1 \
        > $out_dir/${mode}_${corner}_hold.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/${mode}_electrical.txt
puts "flat timing: $mode done"

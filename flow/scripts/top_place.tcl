# Top placement: regions, global placement, scan stitching, repair and detailed placement

source flow/scripts/open.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Top regions from the placed partitions and the keep-out
set partition_boxes {}
foreach name $partition_instances {
    lappend partition_boxes [[$block findInst $name] getBBox]
}
set partitions_west [tcl::mathfunc::min {*}[lmap box $partition_boxes { $box xMin }]]
set partitions_east [tcl::mathfunc::max {*}[lmap box $partition_boxes { $box xMax }]]
set keepout ""
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set keepout [$blockage getBBox]
    }
}
if {$keepout eq ""} {
    error "top place: no keep-out blockage in the floorplan"
}
set die [$block getDieArea]
set margin [expr {round($core_margin * $dbu)}]
set halo [expr {round($partition_halo * $dbu)}]

# The sample registers stand in the west strip next to their pins. The placer keeps every other
# cell out of a region, so the east units get none: their flat logic would be parted from
# their registers.
set region [odb::dbRegion_create $block west_strip]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $margin $margin [expr {$partitions_west - $halo}] [expr {[$die yMax] - $margin}]
set group [odb::dbGroup_create $region west_strip]
set members 0
foreach inst [$block getInsts] {
    if {[string match $west_strip_members [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
puts "top place: $members registers in the west strip"

# Global placement
global_placement -timing_driven -density $place_density

# The netlist holds the top's scan outputs low through buffers of a tie cell. The stitching
# hands each port to its chain, and the buffers and tie it leaves without a load are removed.
set scan_out_drivers {}
foreach {clock chains} $scan_chains {
    foreach index $chains {
        foreach iterm [[[$block findBTerm "scan_out\[$index\]"] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend scan_out_drivers [[$iterm getInst] getName]
            }
        }
    }
}

source flow/scripts/scan_stitch.tcl

proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"
            && ([$net getBTermCount] || [llength [$net getITerms]] > 1)} {
            return 0
        }
    }
    return 1
}
proc remove_cell {inst} {
    global block
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend nets [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
        if {![llength [$net getITerms]] && ![$net getBTermCount]} {
            odb::dbNet_destroy $net
        }
    }
}
set removed 0
foreach name $scan_out_drivers {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [drives_nothing $inst]} {
        remove_cell $inst
        incr removed
    }
}
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]] && [drives_nothing $inst]} {
        remove_cell $inst
        incr removed
    }
}
puts "top place: $removed scan output ties removed"

# Repair and detailed placement
# Legalizing moves the repair's buffers out from over the partitions into the channels, which
# stretches their wires again, so a second repair follows the first legal placement.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement

check_placement -verbose

# Reports at the slow corner
set reports $build/reports
file mkdir $reports
estimate_parasitics -placement
report_tns > $reports/place_timing.txt
report_wns >> $reports/place_timing.txt
report_worst_slack -max >> $reports/place_timing.txt
report_worst_slack -min >> $reports/place_timing.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded >> $reports/place_timing.txt
report_checks -path_delay min -group_path_count 5 >> $reports/place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area > $reports/place_area.txt

# Cell mix and utilization of the top's regions
# The west strip runs up to the partitions' halo and the east column from it. Between them lie
# the south margin below the partition rows, and the channels, which take the rest of the core.
# Partitions, halos and the keep-out are left out.
proc box_area {box} {
    return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}
set core [$block getCoreArea]
set core_height [expr {double([$core dy])}]
set region_west [expr {$partitions_west - $halo}]
set region_east [expr {$partitions_east + $halo}]
set region_south [expr {[tcl::mathfunc::min {*}[lmap box $partition_boxes { $box yMin }]] - $halo}]
set taken [box_area $keepout]
foreach box $partition_boxes {
    set taken [expr {$taken + double([$box dx] + 2 * $halo) * ([$box dy] + 2 * $halo)}]
}
set region_area [dict create \
    west [expr {($region_west - [$core xMin]) * $core_height}] \
    east [expr {([$core xMax] - $region_east) * $core_height - [box_area $keepout]}] \
    south [expr {double($region_east - $region_west) * ($region_south - [$core yMin])}]]
dict set region_area channels [expr {[box_area $core] - $taken - [dict get $region_area west] \
    - [dict get $region_area east] - [dict get $region_area south]}]
set region_used [dict create west 0.0 south 0.0 channels 0.0 east 0.0]
set cells 0
set taps 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < $region_west} {
        set where west
    } elseif {$x > $region_east} {
        set where east
    } elseif {$y < $region_south} {
        set where south
    } else {
        set where channels
    }
    dict set region_used $where [expr {[dict get $region_used $where] + [box_area $box]}]
    if {[$master getName] eq $tap_cell} {
        incr taps
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [box_area $box]}]
    if {[string match *$kit(suffix,SLVT) [$master getName]]} {
        incr slvt
    }
}
set summary [open $reports/place_summary.txt w]
puts $summary [format "cells %d\ntaps %d\ncell_area_um2 %.1f\nslvt_pct %.1f\nwns_ps %.1f\ntns_ps %.1f" \
    $cells $taps [expr {$cell_area / $dbu / $dbu}] [expr {100.0 * $slvt / $cells}] \
    [sta::worst_slack -max] [sta::total_negative_slack -max]]
set all_area 0.0
set all_used 0.0
foreach where {west south channels east} {
    set area [expr {[dict get $region_area $where] / $dbu / $dbu}]
    set used [expr {[dict get $region_used $where] / $dbu / $dbu}]
    set all_area [expr {$all_area + $area}]
    set all_used [expr {$all_used + $used}]
    puts $summary [format "region_%s_um2 %.1f\nutilization_%s_pct %.1f" $where $area $where [expr {100.0 * $used / $area}]]
}
puts $summary [format "region_top_um2 %.1f\nutilization_top_pct %.1f" $all_area [expr {100.0 * $all_used / $all_area}]]
close $summary

# Static drop of the top's own cells, fed at the bumps
# Each rail's bumps stand on its M9 straps at the strap pitch in both directions, the VSS grid
# half a pitch from the VDD grid. The partitions' current is left out, because the analysis
# puts a block's whole current on one node, which says nothing about the mesh. The bump
# files also give sign-off its feed points.
foreach {layer resistance} $mesh_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
set die_top [expr {double([$die yMax]) / $dbu}]
foreach net_name {VDD VSS} volts [list $supply_volts 0.0] shift {0.0 0.5} {
    set bump_file $reports/bumps_$net_name.csv
    set bumps [open $bump_file w]
    set count 0
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            set x [expr {double([$wire xCenter]) / $dbu}]
            set y [expr {double([$core yMin]) / $dbu + $mesh_offset + $shift * $mesh_pitch(M9)}]
            for {} {$y < $die_top} {set y [expr {$y + $mesh_pitch(M9)}]} {
                puts $bumps [format "%.3f,%.3f,%.1f,%.3f" $x $y $bump_size $volts]
                incr count
            }
        }
    }
    close $bumps
    puts "top place: $count bumps on $net_name"
    tee -file $reports/place_ir_$net_name.txt [list analyze_power_grid -net $net_name -vsrc $bump_file]
}

source flow/scripts/checkpoint.tcl

# Functional mode, as sign-off times it
# The flow mode leaves scan_en, test_mode and the scan ports timed at the core clock, so its
# worst paths can be scan paths. The constraints are read once more with the case analysis of
# the functional mode, which replaces the clocks and port delays of the flow mode.
set ::sdc_mode func
read_sdc constraints/$level.sdc
estimate_parasitics -placement
report_tns > $reports/place_timing_func.txt
report_wns >> $reports/place_timing_func.txt
report_worst_slack -max >> $reports/place_timing_func.txt
report_worst_slack -min >> $reports/place_timing_func.txt
report_checks -path_delay max -group_path_count 10 >> $reports/place_timing_func.txt
set summary [open $reports/place_summary.txt a]
puts $summary [format "func_wns_ps %.1f\nfunc_tns_ps %.1f" [sta::worst_slack -max] [sta::total_negative_slack -max]]
close $summary

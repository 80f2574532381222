# Placement: pins, global placement, scan stitching, repair, detailed placement

source flow/scripts/open.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build/reports

# Pins go in after the grid, so that M5 pins keep clear of the M5 straps.
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]

# Read register under the middle of the macro band
# The banks' outputs meet in one register after the SRAM access, so it is fenced in the middle
# below the band, where the farthest bank is half the band away.
set band_bottom [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set band_bottom [expr {min($band_bottom, [[$inst getBBox] yMin])}]
    }
}
lassign $read_register_size guide_width guide_height
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set guide_top [expr {$band_bottom - round($macro_row_halo * $dbu)}]
set region [odb::dbRegion_create $block read_register]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$middle - round($guide_width * $dbu / 2)}] [expr {$guide_top - round($guide_height * $dbu)}] \
    [expr {$middle + round($guide_width * $dbu / 2)}] $guide_top
set group [odb::dbGroup_create $region read_register]
set fenced 0
foreach inst [$block getInsts] {
    foreach pattern $read_register_cells {
        if {[string match $pattern [string map [list \\ {}] [$inst getName]]]} {
            $group addInst $inst
            incr fenced
            break
        }
    }
}
puts "place: $fenced cells in the read register fence"

global_placement -density $place_density -timing_driven

source flow/scripts/scan_stitch.tcl

# Repair on placement wires, with ideal clocks
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
repair_design
repair_timing -setup

detailed_placement
improve_placement
check_placement -verbose

# Reports at the slow corner
estimate_parasitics -placement
set reports $build/reports
report_wns > $reports/place_wns.txt
report_tns > $reports/place_tns.txt
report_checks -path_delay max -group_path_count 30 -sort_by_slack -format end > $reports/place_ends.txt
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area > $reports/place_area.txt

# Cell mix and utilization, taps counted in the area but not among the cells
set cells 0
set taps 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
        incr taps
        continue
    }
    incr cells
    if {[string match *$kit(suffix,SLVT) [$master getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open $reports/place_summary.txt w]
puts $summary [format "cells %d\ntaps %d\ncell_area_um2 %.1f\nmacro_area_um2 %.1f\ncore_area_um2 %.1f\nutilization_pct %.1f\nslvt_pct %.1f\nwns_ps %.1f\ntns_ps %.1f" \
    $cells $taps $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
    [expr {100.0 * $slvt / $cells}] [sta::worst_slack -max] [sta::total_negative_slack -max]]
close $summary

source flow/scripts/checkpoint.tcl

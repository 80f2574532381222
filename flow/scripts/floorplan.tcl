# Floorplan: core size, macro band, rows, taps and pins

source flow/scripts/open.tcl

# Cell and macro areas
set cell_area 0.0
set macro_area 0.0
set swap_growth 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    foreach {plain scan} $scan_swap {
        if {[string match ${plain}_* [$master getName]]} {
            set twin [$db findMaster [string map [list $plain $scan] [$master getName]]]
            set growth [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
            set swap_growth [expr {$swap_growth + $growth}]
        }
    }
}

# Core size at the starting utilization, with the scan flops already counted
foreach lib [$db getLibs] {
    set site [$lib findSite $kit(site)]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {($cell_area + $swap_growth + $macro_area) / $core_utilization}]
if {[llength $core_size]} {
    lassign $core_size core_width core_height
} else {
    set core_height [expr {sqrt($core_area / $core_aspect)}]
    set core_width [expr {$core_area / $core_height}]
}

# The band must hold every bank with its pin channel.
set band_width 0.0
set band_height 0.0
foreach {name orient} $macro_band {
    set master [$db findMaster $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $name} {
            incr count
        }
    }
    set width [expr {double([$master getWidth]) / $dbu}]
    set band_width [expr {$band_width + $count * $width}]
    set band_height [expr {max($band_height, double([$master getHeight]) / $dbu)}]
}
set banks $count
set band_least [expr {$band_width + $banks * $macro_channel}]
if {$core_width < $band_least} {
    set core_width $band_least
    set core_height [expr {$core_area / $core_width}]
}
set pin_pitch [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set rows [expr {int(ceil($core_height / $row_height))}]
# The core's top edge is put on the M4 pitch, so that the band can be flush with it and still
# have its M4 pins on tracks.
while {abs(fmod($core_margin + $rows * $row_height + 1e-6, $pin_pitch)) > 2e-6} {
    incr rows
}
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2 (+%.1f for scan), macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
          $cell_area $swap_growth $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $kit(site) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit(tracks_tcl)

# Macro band along the north edge
# Each bank is a pair that faces across one pin channel: the first master is mirrored so that
# its pins, on the left edge in the LEF, look right at the second. Banks run west to east in
# the order of the bank number in their names.
proc bank_order {insts} {
    set keys {}
    foreach inst $insts {
        lappend keys [regexp -all -inline {\d+} [$inst getName]]
    }
    set position 0
    while {$position < [llength [lindex $keys 0]]} {
        set values [lsort -unique [lmap key $keys { lindex $key $position }]]
        if {[llength $values] == [llength $insts]} break
        incr position
    }
    set pairs [lmap inst $insts key $keys { list [lindex $key $position] [$inst getName] $inst }]
    return [lmap pair [lsort -integer -index 0 [lsort -index 1 $pairs]] { lindex $pair 2 }]
}

set columns {}
foreach {name orient} $macro_band {
    set insts [lsearch -all -inline -exact -index 0 [lmap inst [$block getInsts] { list [[$inst getMaster] getName] $inst }] $name]
    set insts [lmap pair $insts { lindex $pair 1 }]
    if {[llength $insts] != $banks} {
        error "floorplan: [llength $insts] macros of $name, expected $banks"
    }
    lappend columns [bank_order $insts] $orient
}

# Spare width goes into the pin channels unless it leaves rows of a usable length between banks.
set spare [expr {$core_width - $band_least}]
if {$banks > 1 && $spare >= ($banks - 1) * $row_min_width} {
    set channel $macro_channel
    set gap [expr {$spare / ($banks - 1)}]
} else {
    set channel [expr {$macro_channel + $spare / $banks}]
    set gap 0.0
}
set core_top [expr {$core_margin + $core_height}]
set channel [expr {int(floor($channel * $dbu))}]
set gap [expr {int(floor($gap * $dbu))}]
set x [expr {round($core_margin * $dbu)}]
for {set bank 0} {$bank < $banks} {incr bank} {
    set half 0
    foreach {insts orient} $columns {
        set inst [lindex $insts $bank]
        set master [$inst getMaster]
        set height [expr {double([$master getHeight]) / $dbu}]
        set y [expr {floor(($core_top - $height) / $pin_pitch) * $pin_pitch}]
        $inst setOrient $orient
        $inst setLocation $x [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] $orient [expr {double($x) / $dbu}] $y]
        set x [expr {$x + [$master getWidth] + ($half == 0 ? $channel : $gap)}]
        incr half
    }
}
set band_bottom [expr {$core_top - $band_height}]

# Rows and taps
# Row pieces in the pin channels are too short for a tap, so they are cut away.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo -row_min_width $row_min_width

# Pin sides, all below the macro band on the west and east edges
# The pins themselves are placed in the placement stage, once the straps are in.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}
set side_top [expr {$band_bottom - $macro_row_halo}]
set_io_pin_constraint -pin_names [port_names $pin_sides(west)] -region left:0-$side_top
set_io_pin_constraint -pin_names [port_names $pin_sides(east)] -region right:0-$side_top
set_io_pin_constraint -pin_names [port_names $pin_sides(south)] -region bottom:*

source flow/scripts/checkpoint.tcl

# Top floorplan: outline from the partition's size, partitions, keep-out, rows, taps and pins

source flow/scripts/open.tcl

# Partition size from its LEF
set db [ord::get_db]
set partition_master [$db findMaster $partition_cell]
if {$partition_master eq "NULL"} {
    error "top floorplan: no LEF macro $partition_cell"
}
set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]
set partitions {}
foreach name $partition_instances {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $partition_cell} {
        error "top floorplan: no instance $name of $partition_cell"
    }
    lappend partitions $inst
}

foreach lib [$db getLibs] {
    set site [$lib findSite $kit(site)]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Die outline
# Across the die lie the west strip, three partitions, two channels and the east column, and
# the east column must be at least 15% of the width W to hold the keep-out, clear of the last
# partition's halo, so W >= (strip + 3 Wp + 2 channels + halo) / 0.85. Down the die lie two
# partitions, one channel and a margin at each edge, and the height is W / 2, so
# W >= 2 (2 Hp + channel + 2 margins). W is the larger of the two, with the height put on the
# row grid.
set width_need [expr {($west_strip + 3 * $partition_width + 2 * $partition_channel + $partition_halo) / (1.0 - $east_share_min)}]
set height_need [expr {2 * $partition_height + $partition_channel + 2 * $edge_margin}]
set die_height [expr {max($width_need / 2.0, $height_need)}]
set die_height [expr {ceil($die_height / $row_height - 1e-6) * $row_height}]
set die_width [expr {2.0 * $die_height}]
set east_column [expr {$die_width - $west_strip - 3 * $partition_width - 2 * $partition_channel}]
puts [format "top floorplan: partition %.3f x %.3f um, width needed %.2f across and %.2f down, die %.2f x %.2f um, east column %.2f um (%.1f%%)" \
          $partition_width $partition_height $width_need [expr {2 * $height_need}] \
          $die_width $die_height $east_column [expr {100.0 * $east_column / $die_width}]]

initialize_floorplan -site $kit(site) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit(tracks_tcl)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Partitions
# North row u_sb0 to u_sb2, south row u_sb3 to u_sb5, west to east. The north row keeps the
# edge margin, and any height over the two rows and the channel goes to the south margin,
# next to the ring, clock, reset and scan pins. Origins go on the M4 and M5 pitch so that the
# partition pins sit on the top's tracks, and are rounded so that no channel grows past its width.
proc on_grid {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}
set north_y [on_grid [expr {$die_height - $edge_margin - $partition_height}] $partition_grid]
set south_y [expr {ceil(($north_y - $partition_channel - $partition_height) / $partition_grid - 1e-6) * $partition_grid}]
set column_x {}
set x $west_strip
for {set column 0} {$column < 3} {incr column} {
    set x [on_grid $x $partition_grid]
    lappend column_x $x
    set x [expr {$x + $partition_width + $partition_channel}]
}
foreach inst $partitions index {0 1 2 3 4 5} {
    set x [lindex $column_x [expr {$index % 3}]]
    set y [expr {$index < 3 ? $north_y : $south_y}]
    $inst setOrient R0
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "top floorplan: %s at %.3f %.3f" [$inst getName] $x $y]
}
set partitions_east [expr {[lindex $column_x 2] + $partition_width}]

# North-east keep-out
# It takes no cells, macros or partitions: a full placement blockage over it, and routing
# obstructions on M1 to M5, so that only the top's M6 and M7 signals and the supply mesh cross it.
lassign $keepout_share keepout_x_share keepout_y_share
set keepout [list [expr {$die_width * (1.0 - $keepout_x_share)}] [expr {$die_height * (1.0 - $keepout_y_share)}] \
                 $die_width $die_height]
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
if {$keepout_x1 < $partitions_east + $partition_halo} {
    error [format "top floorplan: keep-out at x %.2f overlaps the partitions, which end at %.2f" $keepout_x1 $partitions_east]
}
set keepout_dbu [lmap value $keepout { expr {round($value * $dbu)} }]
set blockage [odb::dbBlockage_create $block {*}$keepout_dbu]
foreach layer_name $keepout_blocked_layers {
    set layer [[$db getTech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer {*}$keepout_dbu
}
puts [format "top floorplan: keep-out %.2f %.2f %.2f %.2f (%.2f x %.2f um)" {*}$keepout \
          [expr {$keepout_x2 - $keepout_x1}] [expr {$keepout_y2 - $keepout_y1}]]

# Rows and taps
# The row cutter sees neither the keep-out nor the edge margins, so the rows are cut back here
# and around the partitions by the tap step. A margin above or below the partition rows keeps
# its rows only if it is deep enough for an M8 strap of each supply to cross them.
set halo [expr {round($partition_halo * $dbu)}]
set rows_west [expr {round([lindex $column_x 0] * $dbu) - $halo}]
set rows_east [expr {round($partitions_east * $dbu) + $halo}]
set rows_low [expr {round($south_y * $dbu) - $halo}]
set rows_high [expr {round(($north_y + $partition_height) * $dbu) + $halo}]
set band_least [expr {round($row_band_min * $dbu)}]
set core_low [expr {round($core_margin * $dbu)}]
set core_high [expr {round(($die_height - $core_margin) * $dbu)}]
set keep_low [expr {$rows_low - $core_low >= $band_least}]
set keep_high [expr {$core_high - $rows_high >= $band_least}]
puts [format "top floorplan: south margin rows %.2f um%s, north margin rows %.2f um%s" \
          [expr {($rows_low - $core_low) / double($dbu)}] [expr {$keep_low ? "" : " (cut)"}] \
          [expr {($core_high - $rows_high) / double($dbu)}] [expr {$keep_high ? "" : " (cut)"}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    set spans [list [list [$box xMin] [$box xMax]]]
    if {([$box yMax] <= $rows_low && !$keep_low) || ([$box yMin] >= $rows_high && !$keep_high)} {
        set spans [list [list [$box xMin] $rows_west] [list $rows_east [$box xMax]]]
    }
    if {[$box yMax] > [lindex $keepout_dbu 1] - $halo} {
        set spans [lmap span $spans {
            list [lindex $span 0] [expr {min([lindex $span 1], [lindex $keepout_dbu 0] - $halo)}]
        }]
    }
    if {$spans eq [list [list [$box xMin] [$box xMax]]]} continue
    set name [$row getName]
    set row_site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set y [lindex [$row getOrigin] 1]
    odb::dbRow_destroy $row
    set piece 0
    foreach span $spans {
        lassign $span low high
        set first [expr {int(ceil(double($low - [$box xMin]) / $spacing))}]
        set sites [expr {($high - [$box xMin]) / $spacing - $first}]
        if {$sites * $site_width >= $row_min_width} {
            odb::dbRow_create $block ${name}_$piece $row_site [expr {[$box xMin] + $first * $spacing}] $y \
                $orient HORIZONTAL $sites $spacing
            incr piece
        }
    }
}
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $partition_halo -halo_width_y $partition_halo -row_min_width $row_min_width

# Pins by edge
# Channelizer on the west over the whole edge, scheduler on the lower part of the east edge,
# below the keep-out, and ring, clocks, resets and scan on the middle of the south edge.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}
set_io_pin_constraint -pin_names [port_names $pin_groups(west)] -region left:*
lassign $pin_span(east) low high
set_io_pin_constraint -pin_names [port_names $pin_groups(east)] \
    -region right:[expr {$low * $die_height}]-[expr {$high * $die_height}]
lassign $pin_span(south) low high
set_io_pin_constraint -pin_names [port_names $pin_groups(south)] \
    -region bottom:[expr {$low * $die_width}]-[expr {$high * $die_width}]
place_pins -hor_layers [lsort -unique [concat $pin_layers(west) $pin_layers(east)]] -ver_layers $pin_layers(south)

source flow/scripts/checkpoint.tcl

# Labelled floorplan picture of the top from its final DEF

source build/kit/kit.tcl
source flow/settings/lbt_top.tcl
read_lef $kit(tech_lef)
foreach flavour {RVT LVT SLVT} {
    read_lef $kit(cell_lef,$flavour)
}
foreach lef $kit(macro_lefs) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Regions from the placed partitions, the keep-out and the die
proc microns {value} {
    global dbu
    return [expr {$value / $dbu}]
}
set die [$block getDieArea]
set die_east [microns [$die xMax]]
set die_north [microns [$die yMax]]
foreach name $partition_instances {
    set box [[$block findInst $name] getBBox]
    set partition($name) [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }]
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        set keepout [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }]
    }
}
lassign $partition(u_sb0) west_edge - - north_top
lassign $partition(u_sb3) - south_edge
lassign $partition(u_sb5) - - east_edge
lassign $partition(u_sb4) sb4_west - - sb4_top
lassign $partition(u_sb3) - - sb3_east
lassign $partition(u_sb1) - sb1_bottom
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
set channel_y [expr {($sb4_top + $sb1_bottom) / 2}]

# Labels and rulers are made inside the viewer, which drops any made before it starts.
proc add_marks {} {
    global partition_instances partition keepout west_edge south_edge east_edge sb4_west sb3_east channel_y die_east
    lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
    # Partition names at their centres, region names inside each region
    foreach name $partition_instances {
        lassign $partition($name) x1 y1 x2 y2
        gui::add_label [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $name center white 20
    }
    gui::add_label [expr {($keepout_x1 + $keepout_x2) / 2}] [expr {($keepout_y1 + $keepout_y2) / 2}] "keep-out" center white 16
    gui::add_label [expr {($east_edge + $die_east) / 2}] [expr {$keepout_y1 / 2}] "east column" center white 16
    gui::add_label [expr {($west_edge + $east_edge) / 2}] [expr {$south_edge / 2}] "south band" center white 16
    gui::add_label [expr {($sb4_west + $sb3_east) / 2 + 40}] $channel_y "channels" "left center" white 12

    # Sizes by rulers: strip, band, channel, column and keep-out
    set ruler_y [expr {$south_edge + 20}]
    gui::add_label [expr {$west_edge + 2}] [expr {$ruler_y + 8}] "west strip" "left center" white 12
    gui::add_ruler 0 $ruler_y $west_edge $ruler_y "" west_ruler
    gui::add_ruler [expr {$sb4_west + 20}] 0 [expr {$sb4_west + 20}] $south_edge "" south_ruler
    gui::add_ruler $sb3_east $ruler_y $sb4_west $ruler_y "" channel_ruler
    gui::add_ruler $east_edge [expr {$keepout_y1 / 3}] $die_east [expr {$keepout_y1 / 3}] "" east_ruler
    gui::add_ruler $keepout_x1 [expr {$keepout_y1 + 8}] $keepout_x2 [expr {$keepout_y1 + 8}] "" keepout_ruler
    gui::add_ruler [expr {$keepout_x2 - 8}] $keepout_y1 [expr {$keepout_x2 - 8}] $keepout_y2 "" keepout_height_ruler
}

# Cells and partitions without wires or instance names
set ::picture_png $::env(PICTURE_PNG)
set ::picture_width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
gui::show {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    add_marks
    gui::fit
    save_image -width $::picture_width $::picture_png
} false

# Global-route congestion picture of a level, from its global-route stage DEF

source build/kit/kit.tcl
source flow/settings/$::env(LEVEL).tcl
read_lef $kit(tech_lef)
foreach flavour {RVT LVT SLVT} {
    read_lef $kit(cell_lef,$flavour)
}
foreach lef $kit(macro_lefs) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The DEF keeps no routing guides, and guides read back leave the heat map empty, so the global
# route is run again here on the stage's own placement, with the layers, adjustments and guards of
# the stage. Timing repair is left out. The viewer's global router is a later release than the
# flow's, so its usage per layer differs from the stage's congestion report.
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists route_adjustments]} {
    foreach {layers adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layers $adjustment
    }
}
if {[info exists partition_instances]} {
    source flow/scripts/top_route_guards.tcl
    add_route_guards
}
global_route -verbose

# Usage over capacity of each gcell, all layers and both directions, without wires
set ::picture_png $::env(PICTURE_PNG)
set ::picture_width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 900}]
gui::show {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    gui::fit
    save_image -width $::picture_width $::picture_png
} false

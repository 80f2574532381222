# Layout picture from a stage DEF, drawn by OpenROAD's viewer without a screen

source build/kit/kit.tcl
read_lef $kit(tech_lef)
foreach flavour {RVT LVT SLVT} {
    read_lef $kit(cell_lef,$flavour)
}
foreach lef $kit(macro_lefs) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The rails would cover every row, so nets are left out and cells and macros shown. A routed
# level shows its signal and clock wires, still without the supply nets.
set ::picture_png $::env(PICTURE_PNG)
set ::picture_routes [expr {[info exists ::env(PICTURE_ROUTES)] && $::env(PICTURE_ROUTES)}]
set ::picture_width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 900}]
gui::show {
    gui::set_display_controls "Nets/*" visible $::picture_routes
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::fit
    save_image -width $::picture_width $::picture_png
} false

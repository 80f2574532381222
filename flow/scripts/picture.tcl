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

# The rails would cover every row, so nets are left out and cells and macros shown.
set ::picture_png $::env(PICTURE_PNG)
gui::show {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::fit
    save_image -width 900 $::picture_png
} false

# Top layout picture from a stage DEF, drawn by OpenROAD without a window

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

# Cells and partitions, and on a routed top its signal and clock wires; never the supply nets,
# which would cover every row, nor names
set routes [expr {[info exists ::env(PICTURE_ROUTES)] && $::env(PICTURE_ROUTES)}]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 3000}]
set options {}
foreach {control visible} [list Nets/Signal $routes Nets/Clock $routes Nets/Power false Nets/Ground false \
        Misc/Instances/Names false] {
    lappend options -display_option [list $control $visible]
}
save_image -width $width {*}$options $::env(PICTURE_PNG)

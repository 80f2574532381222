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

# Cells and partitions only: no signal or supply wires, no names
set hidden {Nets/Signal Nets/Power Nets/Ground Nets/Clock Misc/Instances/Names}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -width 3000 {*}$options $::env(PICTURE_PNG)

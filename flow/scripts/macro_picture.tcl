# Partition picture from its final DEF with the codebook macros named by bank

source build/kit/kit.tcl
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

# Macros found by master, with the bank and half from the wrapper's instance name
set ::macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $kit(macros)} continue
    if {![regexp {g_bank\\?\[([0-9]+)\\?\]\.u_bank\.u_(low|high)\.} [$inst getName] - bank half]} {
        error "macro picture: no bank in [$inst getName]"
    }
    set box [$inst getBBox]
    lappend ::macros [list [$inst getName] $master $bank $half \
        [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
if {[llength $::macros] != 8} {
    error "macro picture: [llength $::macros] macros, expected 8"
}
set bits {low 63:0 high 95:64}

# Labels and highlights are made inside the viewer, which drops any made before it starts.
proc add_marks {} {
    global bits
    foreach macro $::macros {
        lassign $macro name master bank half x y1 y2
        gui::highlight_inst $name $bank
        gui::add_label $x [expr {$y2 - 6}] "bank $bank" center white 12
        gui::add_label $x [expr {($y1 + $y2) / 2}] $half center white 12
        gui::add_label $x [expr {$y1 + 12}] [regsub {^fakeram7?_} $master ""] center white 10
        gui::add_label $x [expr {$y1 + 6}] [dict get $bits $half] center white 10
    }
}

# Cells and macros without wires or instance names
set ::picture_png $::env(PICTURE_PNG)
set ::picture_width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
gui::show {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    add_marks
    gui::fit
    save_image -width $::picture_width $::picture_png
} false

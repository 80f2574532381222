# Session start for every layout stage: kit, settings, libraries, design, constraints

set level $::env(LEVEL)
set build build/$level
source build/kit/kit.tcl
source flow/settings/$level.tcl

# Libraries
read_lef $kit(tech_lef)
foreach flavour {RVT LVT SLVT} {
    read_lef $kit(cell_lef,$flavour)
}
foreach lef $kit(macro_lefs) {
    read_lef $lef
}
# The macros have one view, which stands in at every corner.
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
proc corner_libs {corner} {
    global kit vt_flavours
    set libs {}
    foreach flavour $vt_flavours {
        lappend libs {*}$kit(libs,$corner,$flavour)
    }
    concat $libs [lsearch -inline -all $kit(libs,$corner,RVT) *_SEQ_*] $kit(macro_libs)
}

# Stages that repair hold load the slow and the fast corner together.
if {[info exists both_corners] && $both_corners} {
    define_corners {*}$repair_corners
    foreach corner $repair_corners {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
    set corner [lindex $repair_corners 0]
} else {
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
}

# Design, from the netlist or from the last checkpoint
set design_in $::env(FLOW_IN)
if {[file extension $design_in] eq ".v"} {
    read_verilog $design_in
    link_design $design_top
} else {
    read_db $design_in
}

set ::sdc_mode $sdc_mode
if {![info exists sdc_file]} {
    set sdc_file constraints/$level.sdc
}
read_sdc $sdc_file
source $kit(rc_tcl)

# Only the clock gates come from RVT.
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells *$kit(suffix,RVT)]
unset_dont_use [get_lib_cells ICGx*_ASAP7_75t_R]
set_dont_use [get_lib_cells ICGx*DC_ASAP7_75t_R]
set_dont_use [get_lib_cells ICG*$kit(suffix,LVT)]
set_dont_use [get_lib_cells ICG*$kit(suffix,SLVT)]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

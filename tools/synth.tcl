# Synthesis of one level with gatesyn: gatesyn tools/synth.tcl LEVEL OUT_DIR RTL_FILES..

lassign $argv level out_dir
set rtl_files [lrange $argv 2 end]
if {$level eq "" || $out_dir eq "" || ![llength $rtl_files]} {
    error "usage: gatesyn tools/synth.tcl LEVEL OUT_DIR RTL_FILES.."
}
source build/kit/kit.tcl
source flow/settings/$level.tcl
file mkdir $out_dir/reports

set_thread_count 8

# Libraries at the slow corner
# The main flavour comes first: it sets the units and gives the flip-flops.
foreach flavour $vt_flavours {
    read_liberty $kit(libs,SS,$flavour)
}
read_liberty [lsearch -inline -all $kit(libs,SS,RVT) *_SEQ_*]
read_liberty $kit(macro_libs)
read_lef $kit(tech_lef)
foreach flavour $vt_flavours {
    read_lef $kit(cell_lef,$flavour)
}
read_lef $kit(macro_lefs)
flow_source $kit(rc_tcl)

# RVT is read for the clock gate that the RTL instantiates and is barred otherwise.
set_dont_use [concat $dont_use_cells $synth_dont_use *$kit(suffix,RVT)]
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H} -per_port

# Registers stay as written, for the sign-off RTL check and for eqcheck
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design and constraints
read_rtl -top $design_top {*}$rtl_files
link_design $design_top
set sdc_mode func
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# An always-enabled clock gate is removed unless it is held.
set_dont_touch [get_cells -hierarchical *u_icg]

# SLVT is held well under its share of the cells, so that repairs in layout have room. At the
# default leakage price the partition came out 20% SLVT, and 27% on an earlier RTL; at 0.2, 7%
# for 0.9% more area, with the clock met by the estimate in both.
set_layout_estimate -figures {leak_price 0.2}

synthesize -effort high -stages $out_dir/stages

# Reports
report_results > $out_dir/reports/synth_results.txt
report_cell_usage -flat > $out_dir/reports/synth_cells.txt
report_checks -path_count 20 > $out_dir/reports/synth_paths.txt
report_estimate -path_count 4 > $out_dir/reports/synth_estimate.txt
write_register_record $out_dir/reports/synth_registers.tsv
write_netlist $out_dir/1_synth.v

# Threshold voltage mix
set total 0
set slvt 0
foreach cell [get_cells -hierarchical *] {
    set name [get_property $cell ref_name]
    if {[string match fakeram* $name]} continue
    incr total
    if {[string match *$kit(suffix,SLVT) $name]} {
        incr slvt
    }
}
set share [expr {$total ? double($slvt) / $total : 0.0}]
puts [format "synth: %d cells, %d SLVT (%.1f%%)" $total $slvt [expr {100.0 * $share}]]
if {$share > $slvt_share_max} {
    puts [format "synth: SLVT share %.1f%% is over %.0f%%" [expr {100.0 * $share}] [expr {100.0 * $slvt_share_max}]]
    exit 1
}

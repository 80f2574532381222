# Top fill and final checks, the final database and DEF, netlist and parasitics

# Timed in sign-off's functional mode, as the ECO is
set ::env(SIGNOFF_MODE) func
set both_corners 1
set ::clock_tree_built 1
source flow/scripts/open.tcl
source flow/scripts/top_views.tcl
source flow/scripts/top_report.tcl
source flow/scripts/stage_figures.tcl
set reports $build/reports
file mkdir $reports

filler_placement $filler_cells
global_connect

# Final checks
check_placement -verbose -report_file_name $reports/6_final_placement.txt
drt::check_drc -output_file $reports/6_final_drc.rpt
set drc_file [open $reports/6_final_drc.rpt]
set drc_count [regexp -all {violation type} [read $drc_file]]
close $drc_file
puts "top final: $drc_count router DRC violations after fill"

source flow/scripts/checkpoint.tcl
write_verilog $::env(FLOW_OUT).v

# Parasitics, read back at each corner; the kit has one set of extraction rules
extract_parasitics -ext_model_file $kit(rcx_rules)
write_spef $::env(FLOW_OUT).spef
foreach scene $repair_corners {
    read_spef -corner $scene $::env(FLOW_OUT).spef
}
top_stage_report 6_final
stage_figures $reports/6_final_summary.txt $reports/6_final_drc.rpt $reports/5_2_grt_summary.txt

# Fill and final checks: filler cells, placement, wiring and router DRC, then the final views

set both_corners 1
source flow/scripts/open.tcl
source flow/scripts/timing_report.tcl
source flow/scripts/post_cts.tcl
source flow/scripts/stage_figures.tcl
set reports $build/reports
file mkdir $reports

filler_placement $filler_cells
global_connect

# Final checks
check_placement -verbose -report_file_name $reports/9_final_placement.txt
source tools/hooks/wiring_check.tcl
set drc_report $reports/9_final_drc.rpt
source tools/hooks/route_check.tcl
set report [open $reports/9_final_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "final: $wiring_faults wiring faults, $drc_count router DRC violations"

source flow/scripts/checkpoint.tcl
write_verilog $::env(FLOW_OUT).v

# Parasitics for sign-off style reports and the hand-off, read back for each corner
extract_parasitics -ext_model_file $kit(rcx_rules)
write_spef $::env(FLOW_OUT).spef
foreach corner $repair_corners {
    read_spef -corner $corner $::env(FLOW_OUT).spef
}
stage_report 9_final
stage_figures $reports/9_final_summary.txt $reports/9_final_drc.rpt $reports/7_grt_summary.txt

if {$wiring_faults || $drc_count} {
    error "final: $wiring_faults wiring faults and $drc_count router DRC violations"
}

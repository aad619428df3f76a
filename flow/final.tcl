source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_stage 8_route {slow fast}

# EXTRACTION
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_final.spef
read_spef $build/9_final.spef

# REPORTS
write_scan_enable_slews $build/9_final_scan_enable.txt
report_corner_slacks $build/9_final_timing.rpt
report_worst_paths $build/9_final_paths.rpt 30
report_clock_skew > $build/9_final_skew.rpt
foreach corner {slow fast} {
  report_clock_skew -corner $corner >> $build/9_final_skew.rpt
}
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $build/9_final_checks.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded >> $build/9_final_checks.rpt
report_design_area > $build/9_final_area.rpt
report_cell_usage >> $build/9_final_area.rpt

# DESIGN RULES
drt::check_drc -output_file $build/9_final_drc.rpt
set channel [open $build/9_final_drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "DRC $violations violations"

# HAND-OFF VIEWS
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/9_final.v
write_sdc $build/9_final.sdc

save_stage 9_final

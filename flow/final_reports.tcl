# OUTPUTS
# The database and DEF are written before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/final.v
write_sdc $build_dir/final.sdc

# REPORTS
# Each corner reads the SPEF for itself, since one read for all corners leaves the fast corner's
# hold apart from sign-off's.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner $corner_names {
  read_spef -corner $corner $build_dir/final.spef
}
report_checks -path_delay max -corner SS -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew} -digits 1 > $build_dir/reports/final_paths.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -digits 1 > $build_dir/reports/final_hold_paths.rpt
set report [open $build_dir/reports/final_summary.rpt w]
foreach corner $corner_names {
  puts $report [format "%-3s setup %7.1f  tns %9.1f  hold %6.1f ps" $corner [worst_slack -corner $corner -max] \
    [total_negative_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
close $report
report_design_area >> $build_dir/reports/final_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/final_electrical.rpt
report_clock_arrivals $build_dir/reports/final_latency.rpt

# SHIFT MODE
foreach sdc $shift_sdc_files {
  read_sdc -mode shift $root_dir/$sdc
}
set_propagated_clock [all_clocks]
set report [open $build_dir/reports/final_summary.rpt a]
foreach corner $corner_names {
  puts $report [format "shift %-3s setup %7.1f  hold %6.1f ps" $corner [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
close $report

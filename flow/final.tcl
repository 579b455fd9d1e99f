set previous_stage route
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]

# FILL
# Each flavour's implant needs fill of its own flavour.
set fillers {}
foreach flavor $vt_flavors {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# OUTPUTS
# The database and DEF are written before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/final.v
write_sdc $build_dir/final.sdc

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_checks -path_delay max -corner SS -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew} -digits 1 > $build_dir/reports/final_paths.rpt
report_worst_slack -max -digits 1 > $build_dir/reports/final_summary.rpt
report_worst_slack -min -digits 1 >> $build_dir/reports/final_summary.rpt
report_tns -digits 1 >> $build_dir/reports/final_summary.rpt
report_design_area >> $build_dir/reports/final_summary.rpt

set previous_stage floorplan
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
set block [ord::get_db_block]
file mkdir $build_dir/reports

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
scan_stitch_chains $block $scan_chain_count $scan_enable_port $build_dir/scan_chains.txt

# DESIGN REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -corner SS -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew} -digits 1 > $build_dir/reports/place_paths.rpt
report_worst_slack -max -digits 1 > $build_dir/reports/place_summary.rpt
report_tns -digits 1 >> $build_dir/reports/place_summary.rpt
report_design_area >> $build_dir/reports/place_summary.rpt
check_setup -verbose > $build_dir/reports/place_check_setup.rpt

write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog -remove_cells {TAPCELL*} $build_dir/place.v

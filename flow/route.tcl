set previous_stage cts
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# SRAM HOLD MARGIN
# The derate holds for this stage's repairs only, since the next stages read the constraints afresh.
if {$sram_hold_derate ne ""} {
  set_timing_derate -early -cell_check $sram_hold_derate [get_lib_cells */fakeram7_*]
}

# GLOBAL ROUTE
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build_dir/reports/route_congestion.rpt -allow_congestion

# TIMING ON GLOBAL ROUTES
# Routed wires run longer than placement foretold, which left the scan enable's far loads over the
# slew limit, so the design is repaired once more on them.
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build_dir/reports/route_congestion_repaired.rpt

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7

# HOLD ON EXTRACTED WIRES
# Hold is repaired once more on extracted wires, which timing sees only through a SPEF. The signal
# nets are then routed afresh, which takes under a minute here and leaves no patched wires.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
foreach corner $corner_names {
  read_spef -corner $corner $build_dir/route.spef
}
repair_timing -hold
detailed_placement
check_placement -verbose

# SHIFT MODE HOLD
# The functional constraints hold the scan inputs constant, so the first flop of each chain is
# timed for hold only in the shift mode. Its constraints take the place of the functional ones
# for one more hold repair, and the next stage reads the functional ones again.
foreach sdc $shift_sdc_files {
  read_sdc -mode shift $root_dir/$sdc
}
set_propagated_clock [all_clocks]
repair_timing -hold
detailed_placement
check_placement -verbose
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -congestion_report_file $build_dir/reports/route_congestion_final.rpt -allow_congestion
detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7

write_db $build_dir/route.odb
write_def $build_dir/route.def

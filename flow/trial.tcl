set previous_stage place
source [file join [file dirname [info script]] setup.tcl]
file mkdir $build_dir/reports

# GLOBAL ROUTE
# The route stage's adjustment, on the placed design with ideal clocks, so that the floorplan is
# judged before the clock tree and detailed routing.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build_dir/reports/trial_congestion.rpt \
  -guide_file $build_dir/trial.guide -allow_congestion

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_checks -path_delay max -corner SS -group_path_count 5 -format end > $build_dir/reports/trial_setup.rpt
report_checks -path_delay max -corner SS -fields {slew cap fanout} -digits 1 >> $build_dir/reports/trial_setup.rpt
puts [format "Trial worst setup slack at SS: %.1f ps, tns %.1f ps" [worst_slack -corner SS -max] [total_negative_slack -corner SS -max]]

# STATIC DROP
# Feeds at the bump sites of the sign-off configuration, at the cells' default switching.
if {[info exists ::env(TRIAL_SOURCES)]} {
  foreach rail {VDD VSS} {
    analyze_power_grid -net $rail -corner SS -vsrc $::env(TRIAL_SOURCES).$rail
  }
  report_power -corner SS > $build_dir/reports/trial_power.rpt
}

set flow_dir [file normalize [file dirname [info script]]]
set root_dir [file dirname $flow_dir]
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
source $flow_dir/$design.tcl
source $flow_dir/views_libraries.tcl

# LIBRARIES
# One corner a session: with several loaded, the fast view took the slow clock-to-output.
read_view_libraries $corner
read_db $build_dir/final.odb
read_spef $view_dir/${design}_$corner.spef

# CONSTRAINTS
# The integrator drives the ports, so the view drops the driving cell, which would otherwise be
# counted into every arc.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
foreach sdc $sdc_files {
  read_sdc $root_dir/$sdc
}
set_propagated_clock [all_clocks]

# TIMING VIEW
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib

set flow_dir [file normalize [file dirname [info script]]]
set root_dir [file dirname $flow_dir]
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
source $flow_dir/$design.tcl
file mkdir $view_dir

# LIBRARIES
# One corner a session: with several loaded, the fast view took the slow clock-to-output.
set lib_dir $platform_dir/lib/NLDM
foreach flavor $vt_flavors {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_*.lib.gz]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_${corner}_nldm_220123.lib
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
read_db $build_dir/final.odb
read_spef $build_dir/final.spef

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

# ABSTRACT
if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}

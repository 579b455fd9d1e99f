set flow_dir [file normalize [file dirname [info script]]]
set root_dir [file dirname $flow_dir]
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set mode $::env(VIEW_MODE)
set view_dir $build_dir/views
source $flow_dir/$design.tcl
source $flow_dir/views_libraries.tcl

# LIBRARIES AND PARASITICS
# Every corner is loaded, as the reference pin of the port budgets must suit them all.
set corner_names $::env(VIEW_CORNERS)
define_corners {*}$corner_names
foreach corner $corner_names {
  read_view_libraries $corner -corner $corner
}
read_db $build_dir/final.odb
foreach corner $corner_names {
  read_spef -corner $corner $view_dir/${design}_$corner.spef
}

# CONSTRAINTS
# The SPEF is read first, so that the budgets are resolved against the extracted tree.
set ::clock_tree_built 1
set mode_files [dict get [dict create func $sdc_files shift $shift_sdc_files] $mode]
foreach sdc $mode_files {
  read_sdc $root_dir/$sdc
}
set_propagated_clock [all_clocks]

# FLAT CONSTRAINTS
# The driving cell comes out named by the slow corner's library, which a session with another
# corner lacks, so the library is dropped and any corner's buffer serves.
set sdc_file $view_dir/${design}_$mode.sdc
write_sdc $sdc_file
set channel [open $sdc_file]
set text [read $channel]
close $channel
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set channel [open $sdc_file w]
puts -nonewline $channel $text
close $channel

# The routed metal-only change, with the outputs and reports of a final stage and no fill of its own,
# since the fill is the start layout's.
set previous_stage metal
source [file join [file dirname [info script]] setup.tcl]
file mkdir $build_dir/reports
set_propagated_clock [all_clocks]
check_placement -verbose
source $flow_dir/final_reports.tcl

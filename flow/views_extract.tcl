set flow_dir [file normalize [file dirname [info script]]]
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set view_dir $build_dir/views
source $flow_dir/$design.tcl
source $flow_dir/layer_rc.tcl

# LAYOUT
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $build_dir/final.def

# PARASITICS
# The layout tool's own extraction read 8% more wire capacitance than the extraction that sign-off
# times with, so the views are extracted here as sign-off does, with the vias' resistance set in
# ohms. The kit's rules hold one model, so every corner gets the same values under its own name.
foreach {via resistance} $via_resistance {
  [[ord::get_db_tech] findLayer $via] setResistance [expr {$resistance * 1000}]
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $::env(VIEW_CORNERS) {
  write_spef $view_dir/${design}_$corner.spef
}

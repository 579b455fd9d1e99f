# The spliced DEF of a metal-only change read into a database of its own.
set flow_dir [file normalize [file dirname [info script]]]
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
source $flow_dir/$design.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $build_dir/spliced.def
write_db $build_dir/metal.odb

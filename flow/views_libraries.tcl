# LIBRARIES OF ONE CORNER
# Extra arguments go to read_liberty, such as -corner in a session that defines several.
proc read_view_libraries {corner args} {
  global platform_dir vt_flavors macro_masters
  set lib_dir $platform_dir/lib/NLDM
  foreach flavor $vt_flavors {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty {*}$args [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_*.lib.gz]] 0]
    }
    read_liberty {*}$args $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_${corner}_nldm_220123.lib
  }

  # The macros have a typical view only, which every corner reads.
  foreach macro $macro_masters {
    read_liberty {*}$args $lib_dir/$macro.lib
  }
}

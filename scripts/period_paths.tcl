# LAYOUT
set kit $::env(FLOW_HOME)/platforms/asap7
set corner $::env(PATHS_CORNER)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_256x32} {
  read_lef $kit/lef/$macro.lef
}
foreach flavor {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib.gz]] 0]
  }
  read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
}
foreach macro {fakeram7_256x256 fakeram7_256x32} {
  read_liberty $kit/lib/NLDM/$macro.lib
}
read_def $::env(PATHS_DEF)
# The extraction writes hierarchical names with its own divider.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(PATHS_SPEF)] 1]
read_spef $::env(PATHS_SPEF)
sta::set_path_divider /

# CONSTRAINTS
# The period comes from RX_CLK_PERIOD_PS, so a layout can be read against another speed grade.
set ::clock_tree_built 1
foreach sdc $::env(PATHS_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# ENDPOINTS
# Every setup endpoint below the bound, with the worst path's start, clock arrivals and depth.
# Path objects give times in seconds.
set out [open $::env(PATHS_OUT) w]
puts $out "slack_ps\tstart\tend\tstart_clock\tend_clock\tdata_ps\tlaunch_ps\tcapture_ps\tlevels"
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $::env(PATHS_BOUND_PS) -sort_by_slack]
foreach path $paths {
  set levels 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr levels
    }
  }
  puts $out [format "%.1f\t%s\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%d" [expr {[$path slack] * 1e12}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [get_name [get_property $path startpoint_clock]] [get_name [get_property $path endpoint_clock]] \
    [expr {[$path data_arrival_time] * 1e12}] [expr {[$path source_clk_latency] * 1e12}] \
    [expr {[$path target_clk_delay] * 1e12}] $levels]
}
close $out
puts "[llength $paths] endpoints below $::env(PATHS_BOUND_PS) ps"

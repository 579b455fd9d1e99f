set previous_stage place
source [file join [file dirname [info script]] setup.tcl]
set db [ord::get_db]
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked ahead of their registers.
# Their clock pins leave the clock net now and are hung on the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend macro_clocks $pin [$pin getNet]
    $pin disconnect
  }
}

# CLOCK TREE
# The skew bound and the slew aim are options of the router's own tree builder, which a hook adds.
set tree_options {}
if {[info exists ::env(CTS_HOOK)]} {
  source $root_dir/$::env(CTS_HOOK)
}
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -balance_levels \
  {*}$tree_options

# MACRO LEAF BUFFERS
# Each SRAM clock pin (25 fF) gets a leaf buffer of its own at the pin, driven from the net that
# feeds the leaf buffer of the nearest register under the clock net that the pin left. A feed one
# level further up brought the SRAMs nearer the mean, but its long stub pulled the registers
# below that feed 75 ps apart.
proc tree_below {net} {
  set nets [list $net]
  set index 0
  while {$index < [llength $nets]} {
    foreach pin [[lindex $nets $index] getITerms] {
      set master [[$pin getInst] getMaster]
      if {[$pin isInputSignal] && [regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        set driven [[[$pin getInst] findITerm Y] getNet]
        if {$driven ne "NULL"} {
          lappend nets $driven
        }
      }
    }
    incr index
  }
  return $nets
}

proc feeding_net {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    return [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set leaf_master [$db findMaster [lindex $macro_leaf_buffers 0]]
set macro_buffers {}
set count 0
foreach {pin root} $macro_clocks {
  lassign [$pin getAvgXY] - pin_x pin_y
  set best ""
  foreach net [tree_below $root] {
    foreach sink [$net getITerms] {
      if {![$sink isClocked] || [[[$sink getInst] getMaster] isBlock]} {
        continue
      }
      lassign [$sink getAvgXY] - x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set leaf $net
      }
    }
  }
  set feed [feeding_net $leaf]
  if {$feed eq ""} {
    set feed $leaf
  }
  set buffer [odb::dbInst_create $block $leaf_master macro_clock_buffer_$count]
  set net [odb::dbNet_create $block macro_clock_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  lappend macro_buffers $buffer $pin
  incr count
}
global_connect
detailed_placement

# Of the sizes whose slew at the SRAM pin stays within the share of the clock slew limit that the
# tree's own leaves aim at, at the slow corner, each buffer takes the one that brings the SRAM
# nearest the mean arrival of the registers there.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach {buffer pin} $macro_buffers {
  set macro_pin [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
  set clock [get_name [lindex [get_property $macro_pin clocks] 0]]
  if {![info exists mean_arrival($clock)]} {
    set mean_arrival($clock) [mean_clock_arrival $clock SS]
  }
  set choice ""
  foreach master $macro_leaf_buffers {
    replace_cell [get_cells [$buffer getName]] [lindex [get_lib_cells */$master] 0]
    set gap [expr {abs([get_property $macro_pin arrival_max_rise] - $mean_arrival($clock))}]
    if {[get_property $macro_pin slew_max] <= $macro_clock_slew && ($choice eq "" || $gap < [lindex $choice 0])} {
      set choice [list $gap $master]
    }
  }
  if {$choice eq ""} {
    error "no leaf buffer keeps the slew at [get_full_name $macro_pin] within $macro_clock_slew ps"
  }
  replace_cell [get_cells [$buffer getName]] [lindex [get_lib_cells */[lindex $choice 1]] 0]
}
estimate_parasitics -placement
detailed_placement

# TIMING AFTER THE TREE
# The SDC is read again so that the port budgets count from the built tree.
foreach sdc $sdc_files {
  read_sdc $root_dir/$sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew -digits 1 > $build_dir/reports/cts_skew.rpt
foreach corner $corner_names {
  set report [open $build_dir/reports/cts_skew.rpt a]
  puts $report "\nCorner $corner"
  close $report
  report_clock_latency -corner $corner -digits 1 >> $build_dir/reports/cts_skew.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/cts_electrical.rpt

report_clock_arrivals $build_dir/reports/cts_latency.rpt
report_checks -path_delay max -corner SS -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew} -digits 1 > $build_dir/reports/cts_paths.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -digits 1 > $build_dir/reports/cts_hold_paths.rpt
report_worst_slack -max -digits 1 > $build_dir/reports/cts_summary.rpt
report_worst_slack -min -digits 1 >> $build_dir/reports/cts_summary.rpt
report_tns -digits 1 >> $build_dir/reports/cts_summary.rpt
report_design_area >> $build_dir/reports/cts_summary.rpt

write_db $build_dir/cts.odb
write_def $build_dir/cts.def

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
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -balance_levels

# MACRO LEAF BUFFERS
# Each SRAM clock pin (about 25 fF, some fifty flop pins) gets a leaf buffer of its own beside the leaf
# buffer of the nearest register under the clock net that it left, so that both see the same arrival.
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

set leaf_master [$db findMaster BUFx8_ASAP7_75t_L]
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
  set driver [$leaf getFirstOutput]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set leaf [[[$driver getInst] findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $leaf_master macro_clock_buffer_$count]
  set net [odb::dbNet_create $block macro_clock_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  incr count
}
global_connect
detailed_placement

# TIMING AFTER THE TREE
# The SDC is read again so that the port budgets count from the built tree.
set ::clock_tree_built 1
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
report_clock_latency -digits 1 >> $build_dir/reports/cts_skew.rpt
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
